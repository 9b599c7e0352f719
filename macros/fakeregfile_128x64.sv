module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [128];

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

  // both ports run on one clock in this design, so a read and a write of one address meet at one edge
  always @(posedge rclk) begin
    read_write_apart : assert (!(ren_in === 1'b1 && wen_in === 1'b1 && raddr_in === waddr_in))
      else $error("fakeregfile_128x64: read and write of address %0d in one cycle", raddr_in);
  end

endmodule
