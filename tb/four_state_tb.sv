`timescale 1ns/1ps

module four_state_tb;

  `include "netlist_dut.svh"

  localparam int CONTROLS = 18;

  // the outputs are judged as the testbench of the RTL judges them, from the
  // 14th cycle after release, which also brings the first marker
  int reset_cycles = 40;
  int idle_cycles = 400;
  int check_from = 14;
  int apb_release_delay = 0;

  // apb_clk rises 1.73 ns into each 10 ns, as in the RTL testbench, which puts
  // its first edge after the release ahead of the first clk_core edge
  real apb_phase = 1.73;

  int cycle;
  string names [CONTROLS];
  int known_from [CONTROLS];
  int unknown_samples;
  int unknown_in_reset;
  int credit_pulses;
  int valid_cycles;

  // full rate; clk_slow and apb_clk run apart from clk_fast
  initial begin
    forever #0.5 clk_fast = ~clk_fast;
  end

  initial begin
    #0.371;
    forever begin
      clk_slow = 1'b1;
      #0.667 clk_slow = 1'b0;
      #0.666;
    end
  end

  initial begin
    void'($value$plusargs("apb_phase=%f", apb_phase));
    #(apb_phase);
    forever begin
      apb_clk = 1'b1;
      #5 apb_clk = 1'b0;
      #5;
    end
  end

  function automatic logic [CONTROLS-1:0] controls();
    return {apb_pslverr, apb_pready, egress_valid, ingress_credit};
  endfunction

  initial begin
    logic [CONTROLS-1:0] sampled;
    int failed;
    int data_unknown;
    string netlist;
    string checked;
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    void'($value$plusargs("apb_release_delay=%d", apb_release_delay));

    for (int port = 0; port < 8; port++) begin
      names[port] = $sformatf("ingress%0d_credit", port);
      names[8 + port] = $sformatf("egress%0d_valid", port);
    end
    names[16] = "apb_pready";
    names[17] = "apb_pslverr";
    foreach (known_from[index]) begin
      known_from[index] = -reset_cycles;
    end

    // idle pins, resets asserted
    test_mode = 1'b0;
    scan_enable = 1'b0;
    scan_clk = 1'b0;
    scan_in = '0;
    ingress_data = '0;
    ingress_valid = '0;
    ingress_slot = 1'b0;
    egress_credit = '0;
    apb_paddr = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_pwdata = '0;
    apb_pstrb = '0;
    apb_pprot = '0;
    core_reset_n = reset_cycles == 0;
    apb_reset_n = reset_cycles == 0;

    // cycles count clk_fast negative edges, from 0 at the release
    for (cycle = -reset_cycles; cycle < idle_cycles; cycle++) begin
      @(negedge clk_fast);
      sampled = controls();
      if (cycle == -1) begin
        unknown_in_reset = $countbits(sampled, 1'bx, 1'bz);
      end
      foreach (names[index]) begin
        if ($isunknown(sampled[index])) begin
          known_from[index] = cycle + 1;
          if (cycle >= check_from) begin
            unknown_samples++;
            if (unknown_samples <= 5) begin
              $display("four state: %s is %b in cycle %0d", names[index], sampled[index], cycle);
            end
          end
        end
      end
      if (cycle >= check_from) begin
        credit_pulses += $countones(ingress_credit);
        valid_cycles += $countones(egress_valid);
      end

      // the resets rise away from every clock edge, together unless told otherwise
      if (cycle == -1) begin
        #0.1;
        core_reset_n = 1'b1;
        apb_reset_n = apb_release_delay == 0;
      end else if (cycle == apb_release_delay - 1) begin
        #0.1 apb_reset_n = 1'b1;
      end

      // the fabric's slot marker, once every eight cycles from the first check
      ingress_slot = cycle + 1 >= check_from && (cycle + 1 - check_from) % 8 == 0;
    end

    failed = unknown_samples != 0;
    data_unknown = $countbits({egress_data, apb_prdata}, 1'bx, 1'bz);
    if ($value$plusargs("netlist=%s", netlist)) begin
      $display("four state: netlist %s", netlist);
    end
    checked = names[0];
    for (int index = 1; index < CONTROLS; index++) begin
      checked = {checked, " ", names[index]};
    end
    $display("four state: control outputs checked at every clk_fast cycle from %0d to %0d after release: %s",
             check_from, idle_cycles - 1, checked);
    $display("four state: data outputs not judged: egress0_data to egress7_data and apb_prdata, %0d bits unknown at the end",
             data_unknown);
    $display("FIGURE four_state_reset_cycles %0d", reset_cycles);
    $display("FIGURE four_state_apb_release_delay %0d", apb_release_delay);
    $display("FIGURE four_state_apb_phase_ns %.3f", apb_phase);
    $display("FIGURE four_state_check_from_cycle %0d", check_from);
    $display("FIGURE four_state_checked_cycles %0d", idle_cycles - check_from);
    $display("FIGURE four_state_checked_outputs %0d", CONTROLS);
    $display("FIGURE four_state_unknown_samples %0d", unknown_samples);
    if (reset_cycles > 0) begin
      $display("FIGURE four_state_unknown_in_reset %0d", unknown_in_reset);
    end
    foreach (names[index]) begin
      $display("FIGURE four_state_%s_known_from %0d", names[index], known_from[index]);
    end
    $display("FIGURE four_state_credit_pulses %0d", credit_pulses);
    $display("FIGURE four_state_valid_cycles %0d", valid_cycles);
    $display("FIGURE four_state_data_unknown_bits %0d", data_unknown);
    if (failed) begin
      $display("FOUR STATE FAIL: %0d unknown samples of control outputs", unknown_samples);
      $error("four state: control outputs unknown after reset");
    end else begin
      $display("FOUR STATE PASS: %0d control outputs known for %0d cycles", CONTROLS, idle_cycles - check_from);
    end
    $finish;
  end

endmodule
