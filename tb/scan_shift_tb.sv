`timescale 1ns/1ps

module scan_shift_tb;

  `include "netlist_dut.svh"

  localparam int CHAINS = 16;
  localparam realtime HALF_PERIOD = 5.0;

  int length [CHAINS];
  int inversions [CHAINS];
  bit on_apb_clock [CHAINS];
  int cycles;
  bit started;
  bit sent [CHAINS][];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int unknown [CHAINS];

  // chain table from the netlist trace
  task automatic read_table();
    string path;
    string clock;
    int file;
    int chain;
    int flops;
    int count;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan shift: no chain table (+chains=FILE)");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan shift: cannot open %s", path);
    end
    for (int row = 0; row < CHAINS; row++) begin
      if ($fscanf(file, "%d %d %d %s", chain, flops, count, clock) != 4 || chain != row || flops < 1) begin
        $fatal(1, "scan shift: %s row %0d is not a chain", path, row);
      end
      length[row] = flops;
      inversions[row] = count;
      if (clock == "apb_clk") begin
        on_apb_clock[row] = 1'b1;
      end else if (clock == "scan_clk") begin
        on_apb_clock[row] = 1'b0;
      end else begin
        $fatal(1, "scan shift: chain %0d shifts on %s", row, clock);
      end
    end
    if ($fscanf(file, "%d", chain) == 1) begin
      $fatal(1, "scan shift: %s has more than %0d chains", path, CHAINS);
    end
    $fclose(file);
  endtask

  task automatic shift(int chain);
    bit expected;
    logic value;
    scan_in[chain] = sent[chain][0];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (on_apb_clock[chain]) begin
        @(posedge apb_clk);
        @(negedge apb_clk);
      end else begin
        @(posedge scan_clk);
        @(negedge scan_clk);
      end

      // after cycle + 1 edges the bit sent length edges ago is at scan_out
      value = scan_out[chain];
      if (cycle + 1 >= length[chain]) begin
        expected = sent[chain][cycle + 1 - length[chain]] ^ inversions[chain][0];
        checked[chain]++;
        if ($isunknown(value)) begin
          unknown[chain]++;
        end else if (value != expected) begin
          mismatches[chain]++;
        end
        if (value !== expected && unknown[chain] + mismatches[chain] <= 3) begin
          $display("scan shift: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, value, expected);
        end
      end

      if (cycle + 1 < cycles) begin
        scan_in[chain] = sent[chain][cycle + 1];
      end
    end
  endtask

  initial begin
    int longest;
    int failed;
    string netlist;
    read_table();

    longest = 0;
    foreach (length[chain]) begin
      longest = length[chain] > longest ? length[chain] : longest;
    end
    cycles = 2 * longest;
    foreach (sent[chain]) begin
      sent[chain] = new[cycles];
      for (int cycle = 0; cycle < cycles; cycle++) begin
        sent[chain][cycle] = 1'($urandom);
      end
    end

    // shift mode; the functional clocks stay low and the resets released
    test_mode = 1'b1;
    scan_enable = 1'b1;
    core_reset_n = 1'b1;
    apb_reset_n = 1'b1;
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

    #20;
    started = 1'b1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      fork
        automatic int index = chain;
        shift(index);
      join_none
    end
    wait fork;

    failed = 0;
    if ($value$plusargs("netlist=%s", netlist)) begin
      $display("scan shift: netlist %s", netlist);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan shift: chain %0d on %s, %0d flops, %0d inversions, %0d bits checked, %0d mismatches, %0d unknown",
               chain, on_apb_clock[chain] ? "apb_clk" : "scan_clk", length[chain], inversions[chain], checked[chain],
               mismatches[chain], unknown[chain]);
      $display("FIGURE scan_chain%0d_length %0d", chain, length[chain]);
      $display("FIGURE scan_chain%0d_bits_checked %0d", chain, checked[chain]);
      $display("FIGURE scan_chain%0d_mismatches %0d", chain, mismatches[chain]);
      $display("FIGURE scan_chain%0d_unknown %0d", chain, unknown[chain]);
      if (mismatches[chain] != 0 || unknown[chain] != 0 || checked[chain] == 0) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
      $error("scan shift: %0d chains failed", failed);
    end else begin
      $display("SCAN SHIFT PASS: %0d chains, %0d cycles", CHAINS, cycles);
    end
    $finish;
  end

  // each clock pauses once, at its own cycle, so that a chain that shifts on
  // the other clock falls out of step with the table for a chain length
  initial begin
    wait (started);
    for (int cycle = 0; ; cycle++) begin
      if (cycle == cycles / 6) begin
        #(2 * HALF_PERIOD * 5);
      end
      #HALF_PERIOD scan_clk = 1'b1;
      #HALF_PERIOD scan_clk = 1'b0;
    end
  end

  initial begin
    wait (started);
    #2.5;
    for (int cycle = 0; ; cycle++) begin
      if (cycle == cycles / 4) begin
        #(2 * HALF_PERIOD * 7);
      end
      #HALF_PERIOD apb_clk = 1'b1;
      #HALF_PERIOD apb_clk = 1'b0;
    end
  end

endmodule
