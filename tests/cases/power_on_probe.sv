module power_on_probe;

  timeunit 1ps;
  timeprecision 1ps;

  wire clk_fast = rate_switch_top.u_bench.clk_fast;
  wire clk_core = rate_switch_top.mux_clock;
  wire core_reset_n = rate_switch_top.u_bench.core_reset_n;
  wire [7:0] credit_out = rate_switch_top.u_bench.ingress_credit;
  wire logic_released = !rate_switch_top.u_bench.dut.\u_core_reset.second_stage$_DFF_PN0_ .QN;

  int fast_edges = 0;
  int core_edges = 0;
  bit released = 1'b0;
  bit sampled = 1'b0;

  // first release after power-on
  always @(posedge core_reset_n)
    if (!released && $time > 0) begin
      released = 1'b1;
      $display("POWER-ON release at %0t ps, credit outputs %b", $time, credit_out);
    end

  always @(posedge clk_fast)
    if (released)
      fast_edges++;

  always @(posedge clk_core)
    if (released && core_edges < 4) begin
      core_edges++;
      if (logic_released === 1'b1 && !sampled) begin
        sampled = 1'b1;
        $display("POWER-ON first edge with the logic released: clk_core edge %0d, clk_fast edge %0d, %0t ps",
                 core_edges, fast_edges, $time);
      end
      #1 $display("POWER-ON clk_core edge %0d at clk_fast edge %0d, %0t ps: credit outputs %b, logic released %b",
                  core_edges, fast_edges, $time - 1, credit_out, logic_released);
    end

endmodule

// bound in, so that the rate-switch top and bench stay as they are
bind rate_switch_top power_on_probe u_power_on_probe ();
