module se_write_crossbar (
  input  logic         clock,
  input  logic [2:0]   next_phase,
  input  logic [7:0]   port_enable,
  input  logic [55:0]  port_slot,
  input  logic [511:0] port_data,
  output logic [7:0]   bank_enable,
  output logic [55:0]  bank_address,
  output logic [511:0] bank_data
);

  logic [7:0] bank_port [8];

  // bank b takes port (b - phase) mod 8; each bank has its own select register
  always_ff @(posedge clock) begin
    for (int b = 0; b < 8; b++) begin
      bank_port[b] <= 8'd1 << (3'(b) - next_phase);
    end
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_enable[b] = 1'b0;
      bank_address[7*b +: 7] = 7'd0;
      bank_data[64*b +: 64] = 64'd0;
      for (int p = 0; p < 8; p++) begin
        bank_enable[b] = bank_enable[b] | (bank_port[b][p] & port_enable[p]);
        bank_address[7*b +: 7] = bank_address[7*b +: 7] | ({7{bank_port[b][p]}} & port_slot[7*p +: 7]);
        bank_data[64*b +: 64] = bank_data[64*b +: 64] | ({64{bank_port[b][p]}} & port_data[64*p +: 64]);
      end
    end
  end

endmodule
