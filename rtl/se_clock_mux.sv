module se_clock_mux (
  input  logic clk_fast,
  input  logic clk_slow,
  input  logic scan_clk,
  input  logic core_reset_n,
  input  logic apb_reset_n,
  input  logic test_mode,
  input  logic switch_request,
  input  logic switch_rate,
  output logic clk_core,
  output logic rate_select,
  output logic active_rate
);

  logic power_on_reset_n;
  logic fast_reset_n;
  logic slow_reset_n;
  logic core_power_on_reset_n;
  logic fast_request;
  logic slow_request;
  logic fast_enable;
  logic slow_enable;
  logic fast_clock;
  logic slow_clock;
  logic selected_clock;

  // power-on is both resets low, since a reset of one domain alone keeps the rate
  assign power_on_reset_n = core_reset_n | apb_reset_n;

  se_reset_sync u_fast_reset (
    .clock(clk_fast),
    .reset_n(power_on_reset_n),
    .test_mode(test_mode),
    .reset_sync_n(fast_reset_n)
  );

  se_reset_sync u_slow_reset (
    .clock(clk_slow),
    .reset_n(power_on_reset_n),
    .test_mode(test_mode),
    .reset_sync_n(slow_reset_n)
  );

  se_reset_sync u_core_reset (
    .clock(clk_core),
    .reset_n(power_on_reset_n),
    .test_mode(test_mode),
    .reset_sync_n(core_power_on_reset_n)
  );

  // rate select, cleared asynchronously because clk_core is stopped at power-on
  always_ff @(posedge clk_core or negedge core_power_on_reset_n) begin
    if (!core_power_on_reset_n) begin
      rate_select <= 1'b0;
    end else if (switch_request) begin
      rate_select <= switch_rate;
    end
  end

  // each side enables only after the other side's enable is seen low
  assign fast_request = !rate_select && !slow_enable;
  assign slow_request = rate_select && !fast_enable;

  se_sync u_fast_sync (
    .clock(clk_fast),
    .reset_n(fast_reset_n),
    .data_in(fast_request),
    .data_out(fast_enable)
  );

  se_sync u_slow_sync (
    .clock(clk_slow),
    .reset_n(slow_reset_n),
    .data_in(slow_request),
    .data_out(slow_enable)
  );

  // source gates, never opened by scan_enable
  se_clock_gate #(
    .LOW_THRESHOLD(1'b1)
  ) u_fast_gate (
    .clock(clk_fast),
    .enable(fast_enable),
    .test_enable(1'b0),
    .gated_clock(fast_clock)
  );

  se_clock_gate #(
    .LOW_THRESHOLD(1'b1)
  ) u_slow_gate (
    .clock(clk_slow),
    .enable(slow_enable),
    .test_enable(1'b0),
    .gated_clock(slow_clock)
  );

  se_clock_or u_join (
    .clock_a(fast_clock),
    .clock_b(slow_clock),
    .clock_out(selected_clock)
  );

  se_clock_test_mux u_test_mux (
    .functional_clock(selected_clock),
    .scan_clock(scan_clk),
    .test_mode(test_mode),
    .clock_out(clk_core)
  );

  // active rate back in clk_core
  se_sync u_rate_sync (
    .clock(clk_core),
    .reset_n(core_power_on_reset_n),
    .data_in(slow_enable),
    .data_out(active_rate)
  );

endmodule
