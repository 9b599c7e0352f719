// A test at the pins of sheki_se for the slot allocator with a single free slot. Every slot of the buffer holds
// a cell (16 at each input, at the default limit of 16), so no port holds a prefetched slot. Then one cell
// leaves at a time: the slot that it frees is the only free one, and its input must be granted that slot and
// send the credit (Sheki-SE specification, section Slots and credits). A cell sent on that credit fills the
// buffer again. Each input sends its cells to the output of its own number, so output o's queue holds input
// o's cells in order, and sixteen rounds over the eight outputs free each of the 128 slots alone once,
// whichever cells hold them. Full rate, register defaults (routing mode, stage 0, every limit 16); apart from
// three rounds of CREDIT_STATE reads the test sees only the cell links.
module lone_free_slot_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int FAST_HALF_PS = 500;
  localparam int SLOW_HALF_PS = 667;
  localparam int APB_HALF_PS = 5000;
  localparam logic [11:0] CREDIT_STATE = 12'h060;
  // cycles from the downstream credit to the credit of the input whose cell it lets leave: the count, up to a
  // cell cycle to the output's select, the free and the lowered held count, up to seven cycles of asking for
  // the slot (Slots and credits) and the pulse to the pin come to about 22
  localparam int CREDIT_WAIT = 32;
  localparam longint WATCHDOG_PS = 64'd100_000_000;

  // the element's pins and the element, as the netlist benches declare them
  `include "netlist_dut.svh"

  always #FAST_HALF_PS clk_fast = ~clk_fast;
  always #SLOW_HALF_PS clk_slow = ~clk_slow;
  always #APB_HALF_PS apb_clk = ~apb_clk;

  // no scan and no APB write; the resets fall after time 0, so that their asynchronous assertion is an event
  initial begin
    core_reset_n = 1'b1;
    apb_reset_n = 1'b1;
    test_mode = 1'b0;
    scan_enable = 1'b0;
    scan_in = 16'h0000;
    ingress_data = '0;
    ingress_valid = 8'h00;
    ingress_slot = 1'b0;
    egress_credit = 8'h00;
    apb_paddr = 12'h000;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_pwdata = 32'h0000_0000;
    apb_pstrb = 4'h0;
    apb_pprot = 3'b000;
  end

  // bench state, sampled and driven at the falling edge of clk_fast; the test sequence runs just after the
  // rising edge, so the two never race
  int unsigned cycle = 0;

  // checks: each name counts its trials and misses, and the run passes only if every one was tried and none
  // missed
  string check_names [$];
  int unsigned checked [string];
  int unsigned failed [string];

  function automatic void note(string name, bit ok, string message);
    if (!checked.exists(name)) begin
      check_names.push_back(name);
      checked[name] = 0;
      failed[name] = 0;
    end
    checked[name]++;
    if (!ok) begin
      failed[name]++;
      if (failed[name] <= 20)
        $display("MISS %s at %0t ps, cycle %0d: %s", name, $time, cycle, message);
    end
  endfunction

  // +plant=NAME plants one fault in the bench, so that each check is seen to fail once
  // (tests/cases/lone_free_slot_plants.tsv): judge_early judges the outputs from the reset's release, crc
  // flips bit 0 of every header check, no_release keeps core_reset_n low, bad_header flips a check bit of
  // input 3's last cell of the fill, payload expects another beat 3 of input 5's cell 7, and hang never ends
  // the run
  string plant = "";

  // the header check of the bench's model (CRC-8, polynomial 0x07, over bits 63:8), one bit off with the plant
  function automatic logic [7:0] crc8(logic [55:0] bits);
    return sheki_se_model_pkg::crc8(bits) ^ (plant == "crc" ? 8'h01 : 8'h00);
  endfunction

  typedef logic [63:0] cell_t [8];

  // a unicast cell of input p to output o at stage 0, with input and serial in the payload of every beat
  function automatic cell_t make_cell(int p, int o, int serial);
    cell_t beats;
    logic [55:0] upper;
    upper = {1'b0, 1'b0, 2'b00, 12'(o), 12'h000, 4'(p), 12'(serial), 12'h5A5};
    beats[0] = {upper, crc8(upper)};
    for (int k = 1; k < 8; k++)
      beats[k] = {8'(p), 16'(serial), 8'(k), 32'hC0DE_0000 | 32'(k)};
    return beats;
  endfunction

  // bench state
  int unsigned credits [8];
  int unsigned usable [8];
  int unsigned delivered [8];
  int unsigned give [8];
  cell_t source_queue [8][$];
  cell_t sending [8];
  int source_beat [8];
  bit source_busy [8];
  cell_t expected [8][$];
  cell_t sink_cell [8];
  int sink_beat [8];
  int unsigned marker_from = 32'hFFFF_FFFF;
  bit judging = 1'b0;

  initial
    for (int p = 0; p < 8; p++) begin
      credits[p] = 0;
      usable[p] = 0;
      delivered[p] = 0;
      give[p] = 0;
      source_beat[p] = 0;
      source_busy[p] = 1'b0;
      sink_beat[p] = 0;
    end

  function automatic void finish_copy(int o);
    cell_t want;
    int differs;
    delivered[o]++;
    if (expected[o].size() == 0) begin
      note("cells_intact", 1'b0, $sformatf("output %0d sent a copy, header %016h, that no input sent to it", o,
                                           sink_cell[o][0]));
      return;
    end
    want = expected[o].pop_front();
    differs = -1;
    for (int k = 7; k >= 0; k--)
      if (sink_cell[o][k] !== want[k])
        differs = k;
    note("cells_intact", differs < 0,
         $sformatf("output %0d sent beat %0d as %016h, expected %016h (header %016h, expected %016h)", o, differs,
                   sink_cell[o][differs < 0 ? 0 : differs], want[differs < 0 ? 0 : differs], sink_cell[o][0], want[0]));
  endfunction

  always @(negedge clk_fast) begin
    cycle++;
    for (int p = 0; p < 8; p++) begin
      if (!judging)
        continue;
      note("outputs_known", ingress_credit[p] === 1'b0 || ingress_credit[p] === 1'b1,
           $sformatf("ingress%0d_credit is %b", p, ingress_credit[p]));
      if (ingress_credit[p] === 1'b1) begin
        credits[p]++;
        usable[p]++;
      end
    end
    for (int o = 0; o < 8; o++) begin
      if (!judging)
        continue;
      note("outputs_known", egress_valid[o] === 1'b0 || egress_valid[o] === 1'b1,
           $sformatf("egress%0d_valid is %b", o, egress_valid[o]));
      if (egress_valid[o] === 1'b1) begin
        sink_cell[o][sink_beat[o]] = egress_data[o];
        sink_beat[o]++;
        if (sink_beat[o] == 8) begin
          sink_beat[o] = 0;
          finish_copy(o);
        end
      end else if (sink_beat[o] != 0) begin
        note("cells_intact", 1'b0, $sformatf("output %0d ended a copy after %0d beats", o, sink_beat[o]));
        sink_beat[o] = 0;
      end
    end
    // the marker once every eight cycles from its first cycle
    ingress_slot = cycle >= marker_from && (cycle - marker_from) % 8 == 0;
    // a source starts a cell only on a credit that it has already seen
    for (int p = 0; p < 8; p++) begin
      if (source_busy[p] && source_beat[p] < 7) begin
        source_beat[p]++;
      end else if (source_queue[p].size() > 0 && usable[p] > 0) begin
        sending[p] = source_queue[p].pop_front();
        expected[p].push_back(sending[p]);
        if (plant == "payload" && p == 5 && sending[p][1][55:40] == 16'd7)
          expected[p][expected[p].size() - 1][3] = ~sending[p][3];
        if (plant == "bad_header" && p == 3 && sending[p][1][55:40] == 16'd15)
          sending[p][0][0] = ~sending[p][0][0];
        usable[p]--;
        source_busy[p] = 1'b1;
        source_beat[p] = 0;
      end else begin
        source_busy[p] = 1'b0;
      end
      ingress_valid[p] = source_busy[p];
      ingress_data[p] = source_busy[p] ? sending[p][source_beat[p]] : 64'h0;
    end
    for (int o = 0; o < 8; o++) begin
      egress_credit[o] = give[o] > 0;
      if (give[o] > 0)
        give[o]--;
    end
  end

  task automatic next_cycle();
    @(posedge clk_fast);
    #1;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) next_cycle();
  endtask

  function automatic bit sources_idle();
    for (int p = 0; p < 8; p++)
      if (source_busy[p] || source_queue[p].size() > 0)
        return 1'b0;
    return 1'b1;
  endfunction

  // an APB read, set up and driven at the falling edge of apb_clk and sampled at the falling edge of the cycle
  // with apb_pready high
  task automatic apb_read(logic [11:0] address, output logic [31:0] data, output bit ok);
    int waited;
    @(negedge apb_clk);
    apb_paddr = address;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    waited = 0;
    ok = 1'b0;
    data = 32'h0;
    while (waited < 20) begin
      @(negedge apb_clk);
      if (apb_pready === 1'b1) begin
        data = apb_prdata;
        ok = apb_pslverr === 1'b0;
        break;
      end
      waited++;
    end
    @(posedge apb_clk);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic check_credit_state(string when, int held, int upstream);
    logic [31:0] data;
    bit ok;
    for (int p = 0; p < 8; p++) begin
      apb_read(CREDIT_STATE + 12'(4 * p), data, ok);
      note("credit_state", ok && int'(data[4:0]) == held && int'(data[12:8]) == upstream,
           $sformatf("%s CREDIT_STATE[%0d] is %08h (%s), expected %0d held and %0d credits out", when, p, data,
                     ok ? "read" : "read failed", held, upstream));
    end
  endtask

  task automatic finish_run();
    bit passed;
    passed = check_names.size() > 0;
    foreach (check_names[i]) begin
      $display("CHECK %s %s (%0d checked, %0d failed)", check_names[i], failed[check_names[i]] == 0 ? "PASS" : "FAIL",
               checked[check_names[i]], failed[check_names[i]]);
      if (failed[check_names[i]] != 0)
        passed = 1'b0;
    end
    $display("LONE FREE SLOT %s", passed ? "PASS" : "FAIL");
    $finish;
  endtask

  initial begin
    #(WATCHDOG_PS);
    note("watchdog", 1'b0, $sformatf("still running after %0d ns", WATCHDOG_PS / 1000));
    finish_run();
  end

  initial begin
    int unsigned step_credits [8];
    int unsigned delivered_before;
    int unsigned given;
    int waited;
    int slowest;
    bit started;

    void'($value$plusargs("plant=%s", plant));
    if (plant != "")
      $display("planted fault: %s", plant);

    // the two header examples of the specification (Cell format)
    note("header_check_examples", crc8(56'h829C37A0ABCDEF) == 8'h09 && crc8(56'h40C50001234567) == 8'h92,
         $sformatf("CRC-8 of the examples is %02h and %02h, expected 09 and 92", crc8(56'h829C37A0ABCDEF),
                   crc8(56'h40C50001234567)));

    // power-on: both resets for 20 cycles, the marker from 14 cycles after their release
    #100;
    core_reset_n = 1'b0;
    apb_reset_n = 1'b0;
    wait_cycles(20);
    core_reset_n = plant != "no_release";
    apb_reset_n = 1'b1;
    marker_from = cycle + 14;
    // after power-on clk_core starts only once the mux has enabled the fast side (Sheki-SE specification,
    // section Resets), so the outputs are judged from the cycle of the first marker
    if (plant == "judge_early")
      judging = 1'b1;
    wait_cycles(14);
    judging = 1'b1;
    waited = 0;
    started = 1'b0;
    while (!started && waited < 200) begin
      next_cycle();
      waited++;
      started = 1'b1;
      for (int p = 0; p < 8; p++)
        if (credits[p] == 0)
          started = 1'b0;
    end
    note("started", started, $sformatf("not every input returned a credit within %0d cycles of the reset", waited));

    // the fill: 16 cells at each input for its own output, with no downstream credit
    for (int p = 0; p < 8; p++)
      for (int i = 0; i < 16; i++)
        source_queue[p].push_back(make_cell(p, p, i));
    waited = 0;
    while (!sources_idle() && waited < 2000) begin
      next_cycle();
      waited++;
    end
    wait_cycles(40);
    for (int p = 0; p < 8; p++)
      note("lone_free_slot_quiet", credits[p] == 16 && source_queue[p].size() == 0,
           $sformatf("after the fill input %0d has had %0d credits and %0d cells left to send, expected 16 and 0", p,
                     credits[p], source_queue[p].size()));
    check_credit_state("after the fill", 16, 0);

    // the rounds: one downstream credit at a time
    slowest = 0;
    for (int round = 0; round < 16; round++)
      for (int o = 0; o < 8; o++) begin
        for (int p = 0; p < 8; p++)
          step_credits[p] = credits[p];
        delivered_before = delivered[o];
        given = cycle;
        give[o] = 1;
        waited = 0;
        while (credits[o] == step_credits[o] && waited < CREDIT_WAIT) begin
          next_cycle();
          waited++;
        end
        note("lone_free_slot_granted", credits[o] != step_credits[o],
             $sformatf({"round %0d: no credit at input %0d within %0d cycles of one downstream credit of output %0d, ",
                        "whose copy frees the only free slot"}, round, o, CREDIT_WAIT, o));
        if (credits[o] != step_credits[o] && int'(cycle - given) > slowest)
          slowest = int'(cycle - given);
        waited = 0;
        while (delivered[o] == delivered_before && waited < CREDIT_WAIT) begin
          next_cycle();
          waited++;
        end
        // the cell sent on the credit fills the buffer again
        source_queue[o].push_back(make_cell(o, o, 16 + round));
        waited = 0;
        while (!sources_idle() && waited < CREDIT_WAIT) begin
          next_cycle();
          waited++;
        end
        wait_cycles(16);
        note("one_copy_per_credit", delivered[o] == delivered_before + 1,
             $sformatf("round %0d: output %0d sent %0d copies on one downstream credit", round, o,
                       delivered[o] - delivered_before));
        for (int p = 0; p < 8; p++)
          note("lone_free_slot_quiet", credits[p] - step_credits[p] == (p == o ? 1 : 0),
               $sformatf("round %0d, output %0d: input %0d had %0d credits in the step, expected %0d", round, o, p,
                         credits[p] - step_credits[p], p == o ? 1 : 0));
      end
    $display("lone free slot: the slowest credit came %0d cycles after the downstream credit", slowest);
    check_credit_state("after the rounds", 16, 0);

    // the drain: every cell leaves and every input ends with its limit in credits
    for (int o = 0; o < 8; o++)
      give[o] = 16;
    waited = 0;
    while (waited < 2000) begin
      bit done;
      done = 1'b1;
      for (int o = 0; o < 8; o++)
        if (delivered[o] != 32 || credits[o] != 48)
          done = 1'b0;
      if (done)
        break;
      next_cycle();
      waited++;
    end
    wait_cycles(40);
    for (int o = 0; o < 8; o++)
      note("drained_in_full", delivered[o] == 32 && credits[o] == 48 && expected[o].size() == 0,
           $sformatf("output %0d sent %0d of 32 copies, input %0d had %0d of 48 credits", o, delivered[o], o,
                     credits[o]));
    check_credit_state("after the drain", 0, 16);
    if (plant == "hang")
      wait (0);
    finish_run();
  end

endmodule
