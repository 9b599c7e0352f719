module INVx2_ASAP7_75t_SL (
  input  wire A,
  output wire Y
);

  assign Y = !A;

endmodule
