module se_rate_control (
  input  logic       clock,
  input  logic       reset_n,
  input  logic       cfg_hold,
  input  logic       cmd_switch,
  input  logic       cmd_switch_rate,
  input  logic [7:0] ingress_valid,
  input  logic [7:0] egress_credit,
  input  logic       egress_idle,
  input  logic       credits_settled,
  input  logic       rate_select,
  input  logic       active_rate,
  output logic       hold,
  output logic       drained,
  output logic       switch_pending,
  output logic       switch_request,
  output logic       switch_rate,
  output logic       ev_switch_error
);

  localparam int QUIET_CYCLES = 16;

  logic       link_activity;
  logic [4:0] quiet_count;

  assign hold = cfg_hold;
  assign link_activity = |ingress_valid || |egress_credit;

  // quiet links
  always_ff @(posedge clock) begin
    if (!reset_n || link_activity) begin
      quiet_count <= '0;
    end else if (quiet_count != 5'(QUIET_CYCLES)) begin
      quiet_count <= quiet_count + 5'd1;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      drained <= 1'b0;
    end else begin
      drained <= cfg_hold && egress_idle && credits_settled && !link_activity && quiet_count >= 5'(QUIET_CYCLES - 1);
    end
  end

  // switch command to the clock mux
  assign switch_request = cmd_switch;
  assign switch_rate = cmd_switch_rate;
  assign switch_pending = rate_select != active_rate;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      ev_switch_error <= 1'b0;
    end else begin
      ev_switch_error <= switch_pending && link_activity;
    end
  end

endmodule
