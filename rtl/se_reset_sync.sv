module se_reset_sync (
  input  logic clock,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset_sync_n
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // released in test mode, so that scan controls every register
  assign reset_sync_n = second_stage | test_mode;

endmodule
