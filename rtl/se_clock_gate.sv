module se_clock_gate #(
  parameter bit LOW_THRESHOLD = 1'b0
) (
  input  logic clock,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clock
);

  if (LOW_THRESHOLD) begin : g_slvt
    ICGx2_ASAP7_75t_SL u_cell (
      .CLK(clock),
      .ENA(enable),
      .SE(test_enable),
      .GCLK(gated_clock)
    );
  end else begin : g_rvt
    ICGx1_ASAP7_75t_R u_cell (
      .CLK(clock),
      .ENA(enable),
      .SE(test_enable),
      .GCLK(gated_clock)
    );
  end

endmodule
