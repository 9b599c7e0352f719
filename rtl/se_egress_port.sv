module se_egress_port
  import se_pkg::*;
#(
  parameter int OUTPUT = 0
) (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_enable,
  input  logic        copy_load,
  input  logic [8:0]  copy,
  input  logic        start,
  input  logic [63:0] read_data,
  output logic [63:0] egress_data,
  output logic        egress_valid,
  output logic        busy,
  output logic        ev_cell_out
);

  logic        gated_clock;
  logic        rewrite;
  logic [3:0]  digit_at;
  logic [3:0]  digit_below;
  logic        at_low_end;
  logic        at_high_end;
  logic        loading;
  logic [2:0]  remaining;
  logic [11:0] low;
  logic [11:0] high;
  logic [11:0] new_low;
  logic [11:0] new_high;
  logic [7:0]  check_at;
  logic [7:0]  check_low;
  logic [7:0]  check_high;
  logic [7:0]  new_check;
  logic [63:0] header;

  // eight beats from the edge after the select
  assign loading = start || remaining != 3'd0;
  assign busy = loading || egress_valid;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      remaining <= 3'd0;
      egress_valid <= 1'b0;
      ev_cell_out <= 1'b0;
    end else begin
      egress_valid <= loading;
      ev_cell_out <= start;
      if (start) begin
        remaining <= 3'd7;
      end else if (remaining != 3'd0) begin
        remaining <= remaining - 3'd1;
      end
    end
  end

  // rewrite data of this output's copy, decoded at the select edge so that it waits for the read data:
  // the stage digit, and whether this output is the low or the high end of the range
  always_ff @(posedge clock) begin
    if (copy_load) begin
      rewrite <= copy[8];
      at_low_end <= copy[5:3] == 3'(OUTPUT);
      at_high_end <= copy[2:0] == 3'(OUTPUT);
      for (int i = 0; i < 4; i++) begin
        digit_at[i] <= copy[7:6] == 2'(i);
        digit_below[i] <= 2'(i) < copy[7:6];
      end
    end
  end

  assign low = read_data[59:48];
  assign high = read_data[47:36];

  // range narrowed to this output's subtree; a bound keeps its lower digits only at its own end of the range
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (digit_at[i]) begin
        new_low[3*i +: 3] = 3'(OUTPUT);
        new_high[3*i +: 3] = 3'(OUTPUT);
      end else if (digit_below[i]) begin
        new_low[3*i +: 3] = at_low_end ? low[3*i +: 3] : 3'd0;
        new_high[3*i +: 3] = at_high_end ? high[3*i +: 3] : 3'd7;
      end else begin
        new_low[3*i +: 3] = low[3*i +: 3];
        new_high[3*i +: 3] = high[3*i +: 3];
      end
    end
  end

  // the check is linear, so only the changed range bits update it. for each stage digit the change at the
  // digit and the change below it are summed from the few bits they touch, and the registered stage and range
  // ends only pick the sums at the end
  always_comb begin
    check_at = 8'd0;
    check_low = 8'd0;
    check_high = 8'd0;
    for (int k = 0; k < 4; k++) begin
      logic [23:0] at_bits;
      logic [11:0] low_bits;
      logic [11:0] high_bits;
      at_bits = 24'd0;
      low_bits = 12'd0;
      high_bits = 12'd0;
      at_bits[12 + 3*k +: 3] = low[3*k +: 3] ^ 3'(OUTPUT);
      at_bits[3*k +: 3] = high[3*k +: 3] ^ 3'(OUTPUT);
      for (int i = 0; i < k; i++) begin
        low_bits[3*i +: 3] = low[3*i +: 3];
        high_bits[3*i +: 3] = high[3*i +: 3] ^ 3'd7;
      end
      check_at = check_at | ({8{digit_at[k]}} & header_check({4'd0, at_bits, 28'd0}));
      check_low = check_low | ({8{digit_at[k]}} & header_check({4'd0, low_bits, 12'd0, 28'd0}));
      check_high = check_high | ({8{digit_at[k]}} & header_check({4'd0, 12'd0, high_bits, 28'd0}));
    end
  end

  assign new_check = read_data[7:0] ^ check_at ^ (at_low_end ? 8'd0 : check_low) ^ (at_high_end ? 8'd0 : check_high);
  assign header = rewrite ? {read_data[63:60], new_low, new_high, read_data[35:8], new_check} : read_data;

  // egress register
  se_clock_gate u_gate (
    .clock(clock),
    .enable(loading),
    .test_enable(scan_enable),
    .gated_clock(gated_clock)
  );

  always_ff @(posedge gated_clock) begin
    egress_data <= start ? header : read_data;
  end

endmodule
