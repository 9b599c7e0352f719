package se_pkg;

  localparam int PORTS = 8;

  // crc-8, x^8+x^2+x+1, bit 63 first, zero start
  function automatic logic [7:0] header_check(input logic [55:0] bits);
    logic [7:0] crc;
    logic       feedback;
    crc = 8'h00;
    for (int i = 55; i >= 0; i--) begin
      feedback = crc[7] ^ bits[i];
      crc = {crc[6:0], 1'b0} ^ ({8{feedback}} & 8'h07);
    end
    return crc;
  endfunction

  function automatic int index_bits(input int depth);
    int bits;
    bits = 1;
    while ((1 << bits) < depth) begin
      bits = bits + 1;
    end
    return bits;
  endfunction

endpackage
