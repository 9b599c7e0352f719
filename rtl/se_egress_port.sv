module se_egress_port
  import se_pkg::*;
#(
  parameter int OUTPUT = 0
) (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_enable,
  input  logic        copy_load,
  input  logic [2:0]  copy,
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
  logic        loading;
  logic [2:0]  remaining;
  logic [11:0] low;
  logic [11:0] high;
  logic [11:0] new_low;
  logic [11:0] new_high;
  logic [2:0]  low_digit;
  logic [2:0]  high_digit;
  logic        keep_low;
  logic        keep_high;
  logic [23:0] changed_at;
  logic [11:0] changed_low;
  logic [11:0] changed_high;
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

  // rewrite data of this output's copy, decoded at the select edge so that it waits for the read data
  always_ff @(posedge clock) begin
    if (copy_load) begin
      rewrite <= copy[2];
      for (int i = 0; i < 4; i++) begin
        digit_at[i] <= copy[1:0] == 2'(i);
        digit_below[i] <= 2'(i) < copy[1:0];
      end
    end
  end

  // range narrowed to this output's subtree
  assign low = read_data[59:48];
  assign high = read_data[47:36];

  always_comb begin
    low_digit = 3'd0;
    high_digit = 3'd0;
    for (int i = 0; i < 4; i++) begin
      low_digit = low_digit | ({3{digit_at[i]}} & low[3*i +: 3]);
      high_digit = high_digit | ({3{digit_at[i]}} & high[3*i +: 3]);
    end
  end

  assign keep_low = low_digit == 3'(OUTPUT);
  assign keep_high = high_digit == 3'(OUTPUT);

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (digit_at[i]) begin
        new_low[3*i +: 3] = 3'(OUTPUT);
        new_high[3*i +: 3] = 3'(OUTPUT);
      end else if (digit_below[i]) begin
        new_low[3*i +: 3] = keep_low ? low[3*i +: 3] : 3'd0;
        new_high[3*i +: 3] = keep_high ? high[3*i +: 3] : 3'd7;
      end else begin
        new_low[3*i +: 3] = low[3*i +: 3];
        new_high[3*i +: 3] = high[3*i +: 3];
      end
    end
  end

  // the check is linear, so only the changed range bits update it. The change at the stage digit and the
  // change below it are summed apart, and the comparison with this output only picks the sums at the end
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      changed_at[12 + 3*i +: 3] = digit_at[i] ? low[3*i +: 3] ^ 3'(OUTPUT) : 3'd0;
      changed_at[3*i +: 3] = digit_at[i] ? high[3*i +: 3] ^ 3'(OUTPUT) : 3'd0;
      changed_low[3*i +: 3] = digit_below[i] ? low[3*i +: 3] : 3'd0;
      changed_high[3*i +: 3] = digit_below[i] ? high[3*i +: 3] ^ 3'd7 : 3'd0;
    end
  end

  assign check_at = header_check({4'd0, changed_at, 28'd0});
  assign check_low = header_check({4'd0, changed_low, 12'd0, 28'd0});
  assign check_high = header_check({4'd0, 12'd0, changed_high, 28'd0});
  assign new_check = read_data[7:0] ^ check_at ^ (keep_low ? 8'd0 : check_low) ^ (keep_high ? 8'd0 : check_high);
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
