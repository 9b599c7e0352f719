module se_clock_test_mux (
  input  logic functional_clock,
  input  logic scan_clock,
  input  logic test_mode,
  output logic clock_out
);

  logic functional_mode;

  // the kit has no mux cell, so an and-or cell selects
  INVx2_ASAP7_75t_SL u_invert (
    .A(test_mode),
    .Y(functional_mode)
  );

  AO22x2_ASAP7_75t_SL u_select (
    .A1(scan_clock),
    .A2(test_mode),
    .B1(functional_clock),
    .B2(functional_mode),
    .Y(clock_out)
  );

endmodule
