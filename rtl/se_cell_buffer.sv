module se_cell_buffer (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         scan_enable,
  input  logic [7:0]   write_enable,
  input  logic [55:0]  write_address,
  input  logic [511:0] write_data,
  input  logic [7:0]   read_enable,
  input  logic [55:0]  read_address,
  output logic [511:0] read_data
);

  logic [7:0] write_allowed;
  logic [7:0] read_allowed;

  // no bank is touched before the first edge of the core reset, while the unit registers still hold
  // their power-up state, nor while scan shifts through those registers
  assign write_allowed = (reset_n && !scan_enable) ? write_enable : 8'd0;
  assign read_allowed = (reset_n && !scan_enable) ? read_enable : 8'd0;

  // beat k of every cell is in bank k at the slot's address
  for (genvar b = 0; b < 8; b++) begin : g_bank
    se_sram_128x64 u_sram (
      .clock(clock),
      .write_enable(write_allowed[b]),
      .write_address(write_address[7*b +: 7]),
      .write_data(write_data[64*b +: 64]),
      .read_enable(read_allowed[b]),
      .read_address(read_address[7*b +: 7]),
      .read_data(read_data[64*b +: 64])
    );
  end

endmodule
