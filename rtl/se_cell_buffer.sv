module se_cell_buffer (
  input  logic         clock,
  input  logic [7:0]   write_enable,
  input  logic [55:0]  write_address,
  input  logic [511:0] write_data,
  input  logic [7:0]   read_enable,
  input  logic [55:0]  read_address,
  output logic [511:0] read_data
);

  // beat k of every cell is in bank k at the slot's address
  for (genvar b = 0; b < 8; b++) begin : g_bank
    se_sram_128x64 u_sram (
      .clock(clock),
      .write_enable(write_enable[b]),
      .write_address(write_address[7*b +: 7]),
      .write_data(write_data[64*b +: 64]),
      .read_enable(read_enable[b]),
      .read_address(read_address[7*b +: 7]),
      .read_data(read_data[64*b +: 64])
    );
  end

endmodule
