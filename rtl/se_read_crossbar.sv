module se_read_crossbar (
  input  logic         clock,
  input  logic         reset_n,
  input  logic [2:0]   phase,
  input  logic         select_valid,
  input  logic [6:0]   select_slot,
  output logic [7:0]   bank_enable,
  output logic [55:0]  bank_address,
  input  logic [511:0] bank_data,
  output logic [511:0] output_data
);

  logic [7:1] read_valid;
  logic [6:0] read_slot [8];
  logic [7:0] read_bank [8];

  // bank 0 is read by this cycle's select, bank k by the select k cycles earlier
  assign read_slot[0] = select_slot;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      read_valid <= 7'd0;
    end else begin
      read_valid <= {read_valid[6:1], select_valid};
    end
  end

  always_ff @(posedge clock) begin
    for (int k = 1; k < 8; k++) begin
      read_slot[k] <= read_slot[k - 1];
    end
  end

  always_comb begin
    bank_enable = {read_valid, select_valid};
    for (int b = 0; b < 8; b++) begin
      bank_address[7*b +: 7] = read_slot[b];
    end
  end

  // output o takes bank (o + phase - 1) mod 8, read at the last edge; each output has its own select
  // register, so that the select is settled long before the read data
  always_ff @(posedge clock) begin
    for (int o = 0; o < 8; o++) begin
      read_bank[o] <= 8'd1 << (3'(o) + phase);
    end
  end

  always_comb begin
    for (int o = 0; o < 8; o++) begin
      output_data[64*o +: 64] = 64'd0;
      for (int b = 0; b < 8; b++) begin
        output_data[64*o +: 64] = output_data[64*o +: 64] | ({64{read_bank[o][b]}} & bank_data[64*b +: 64]);
      end
    end
  end

endmodule
