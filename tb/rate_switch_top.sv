module rate_switch_top;

  timeunit 1ps;
  timeprecision 1ps;

  import sheki_se_model_pkg::*;

  localparam real SLOW_PERIOD_PS = 1333.3;
  localparam real SWITCH_LIMIT_CYCLES = 16.0;
  localparam int SHORTEST_PHASE_PS = 500;
  localparam int START_EDGES = 16;
  localparam int SHOWN = 6;
  localparam int UNKNOWN_LIMIT_PS = 1_000_000;
  localparam time NO_PHASE = 64'd1_000_000_000;

  // edge sources
  localparam int NO_SOURCE = -1;
  localparam int FAST = 0;
  localparam int SLOW = 1;
  localparam int BOTH = 2;

  sheki_se_tb u_bench ();

  // the mux output, its two gated sources and the rate flops
`ifdef RATE_SWITCH_NETLIST
  wire mux_clock = u_bench.dut.\u_clock_mux.u_test_mux.u_select .Y;
  wire fast_gated = u_bench.dut.\u_clock_mux.u_fast_gate.g_slvt.u_cell .GCLK;
  wire slow_gated = u_bench.dut.\u_clock_mux.u_slow_gate.g_slvt.u_cell .GCLK;
  // the netlist's flops have only an inverted output
  wire rate_select = !u_bench.dut.\u_clock_mux.rate_select$_DFFE_PP0P_ .QN;
  wire active_rate = !u_bench.dut.\u_clock_mux.u_rate_sync.second_stage$_DFF_PP0_ .QN;
`else
  wire mux_clock = u_bench.dut.u_clock_mux.u_test_mux.u_select.Y;
  wire fast_gated = u_bench.dut.u_clock_mux.u_fast_gate.g_slvt.u_cell.GCLK;
  wire slow_gated = u_bench.dut.u_clock_mux.u_slow_gate.g_slvt.u_cell.GCLK;
  wire rate_select = u_bench.dut.u_clock_mux.rate_select;
  wire active_rate = u_bench.dut.u_clock_mux.active_rate;
`endif

  // switch state
  int switch_count = 0;
  int retargeted = 0;
  bit switch_open = 1'b0;
  int switch_target = 0;
  time switch_start = 0;
  time last_old_edge = 0;
  time first_new_edge = 0;
  bit new_edge_seen = 1'b0;
  real worst_first_edge = 0.0;
  real worst_complete = 0.0;
  time longest_stop = 0;
  time last_rise = 0;
  logic select_before = 1'bx;
  bit rate_known = 1'b0;
  logic rate_now = 1'b0;

  // what the monitor sees: the mux signals themselves, or a damaged copy
  wire clock_seen;
  wire fast_seen;
  wire slow_seen;
  wire active_seen;
  event switch_latched;
  event new_source_edge;

`ifdef RATE_SWITCH_SHORT_PHASE
  // a runt on the copy, 200 ps into the first pulse of the new source at the third switch
  logic runt = 1'b0;

  always @(new_source_edge)
    if (switch_count == 3) begin
      #(200);
      runt = 1'b1;
      #(100);
      runt = 1'b0;
    end

  assign clock_seen = mux_clock ^ runt;
  assign fast_seen = fast_gated;
  assign slow_seen = slow_gated;
  assign active_seen = active_rate;
`elsif RATE_SWITCH_SLOW_SWITCH
  // a mux that takes 20 slow cycles: the copy hides both sources after every command and reports the rate late
  localparam int HIDE_PS = 20 * 1333;
  logic hide = 1'b0;
  logic active_late;

  always @(active_rate)
    active_late <= #(HIDE_PS) active_rate;

  always @(switch_latched) begin
    hide = 1'b1;
    #(HIDE_PS);
    @(negedge mux_clock);
    hide = 1'b0;
  end

  assign clock_seen = mux_clock && !hide;
  assign fast_seen = fast_gated && !hide;
  assign slow_seen = slow_gated && !hide;
  assign active_seen = active_late;
`else
  assign clock_seen = mux_clock;
  assign fast_seen = fast_gated;
  assign slow_seen = slow_gated;
  assign active_seen = active_rate;
`endif

  // failures by check, in order of first use
  string check_order [$];
  int check_failed [string];

  function automatic void declare(string name);
    if (!check_failed.exists(name)) begin
      check_order.push_back(name);
      check_failed[name] = 0;
    end
  endfunction

  function automatic void fail(string name, string message);
    declare(name);
    check_failed[name]++;
    if (check_failed[name] <= SHOWN)
      $error("%s: %s", name, message);
  endfunction

  function automatic real slow_cycles(time span);
    return real'(span) / SLOW_PERIOD_PS;
  endfunction

  initial begin
    declare("clock_phase");
    declare("clock_known");
    declare("edge_source");
    declare("switch_first_edge");
    declare("switch_complete");
    declare("switch_count");
    declare("ports_known");
    declare("lost");
    declare("duplicated");
    declare("reordered");
    declare("misrouted");
    declare("corrupted");
  end

  // edge log
  int edge_file = 0;

  initial begin
    string path;
    if ($value$plusargs("edge_log=%s", path)) begin
      edge_file = $fopen(path, "w");
      if (edge_file == 0)
        fail("clock_known", $sformatf("cannot write the edge log %s", path));
    end
  end

  // clk_core phases at the mux output
  bit clock_known = 1'b0;
  bit edge_seen = 1'b0;
  logic level = 1'bx;
  time last_edge = 0;
  time shortest_high = NO_PHASE;
  time shortest_low = NO_PHASE;
  time shortest_in_switch = NO_PHASE;
  longint high_phases = 0;
  longint low_phases = 0;
  longint edges = 0;

  always @(clock_seen) begin
    if (clock_seen !== 1'b0 && clock_seen !== 1'b1) begin
      if (clock_known)
        fail("clock_known", $sformatf("clk_core is %b at %0t ps", clock_seen, $time));
    end
    else if (!clock_known) begin
      clock_known = 1'b1;
      level = clock_seen;
    end
    else if (clock_seen !== level) begin
      if (edge_seen)
        phase_ended($time - last_edge);
      edge_seen = 1'b1;
      last_edge = $time;
      level = clock_seen;
      edges++;
      if (edge_file != 0)
        $fdisplay(edge_file, "%0d %b", $time, level);
      if (level)
        rising_edge();
    end
  end

  // a clock that stays unknown ends the run, since nothing after it can be judged
  always @(clock_seen)
    if (clock_known && clock_seen !== 1'b0 && clock_seen !== 1'b1) begin
      #(UNKNOWN_LIMIT_PS);
      if (clock_seen !== 1'b0 && clock_seen !== 1'b1) begin
        fail("clock_known", $sformatf("clk_core still unknown at %0t ps, the run ends", $time));
        $finish;
      end
    end

  function automatic void phase_ended(time width);
    if (level) begin
      high_phases++;
      if (width < shortest_high)
        shortest_high = width;
    end
    else begin
      low_phases++;
      if (width < shortest_low)
        shortest_low = width;
    end
    if (switch_open && width < shortest_in_switch)
      shortest_in_switch = width;
    if (width < SHORTEST_PHASE_PS)
      fail("clock_phase", $sformatf("%s phase of %0d ps from %0t to %0t ps", level ? "high" : "low", width, last_edge,
                                    $time));
  endfunction

  // switches, from the clk_core edge that latches the command
  function automatic int edge_source();
    if (fast_seen === 1'b1 && slow_seen === 1'b1)
      return BOTH;
    if (fast_seen === 1'b1)
      return FAST;
    if (slow_seen === 1'b1)
      return SLOW;
    return NO_SOURCE;
  endfunction

  function automatic string source_name(int source);
    case (source)
      FAST: return "fast";
      SLOW: return "slow";
      BOTH: return "both";
      default: return "neither";
    endcase
  endfunction

  function automatic void rising_edge();
    int source;
    source = edge_source();
    if (source == BOTH || source == NO_SOURCE) begin
      fail("edge_source", $sformatf("clk_core rose at %0t ps with %s gated source high", $time, source_name(source)));
      return;
    end
    if (switch_open) begin
      if (source == switch_target) begin
        if (!new_edge_seen) begin
          new_edge_seen = 1'b1;
          first_new_edge = $time;
          -> new_source_edge;
        end
      end
      else if (new_edge_seen)
        fail("edge_source", $sformatf("a %s edge at %0t ps after the first edge of the new source", source_name(source),
                                      $time));
      else
        last_old_edge = $time;
    end
    else if (rate_known && source != int'(rate_now))
      fail("edge_source", $sformatf("a %s edge at %0t ps at %s rate", source_name(source), $time,
                                    rate_now ? "reduced" : "full"));
  endfunction

  // the rate flops are read at the falling edge, once every flop has taken the rising edge
  always @(posedge mux_clock)
    last_rise = $time;

  always @(negedge mux_clock) begin
    if ((rate_select === 1'b0 || rate_select === 1'b1) && (select_before === 1'b0 || select_before === 1'b1)
        && rate_select !== select_before) begin
      if (switch_open) begin
        retargeted++;
        $display("mux switch %0d: target changed at %0t ps before the switch completed", switch_count, last_rise);
      end
      else
        switch_count++;
      switch_open = 1'b1;
      switch_target = rate_select ? SLOW : FAST;
      switch_start = last_rise;
      last_old_edge = last_rise;
      new_edge_seen = 1'b0;
      -> switch_latched;
    end
    select_before = rate_select;
    if (switch_open && active_seen === rate_select)
      switch_done(last_rise);
    if (!switch_open && (active_seen === 1'b0 || active_seen === 1'b1) && active_seen === rate_select) begin
      rate_known = 1'b1;
      rate_now = active_seen;
    end
  end

  function automatic void switch_done(time done);
    real first_cycles;
    real done_cycles;
    switch_open = 1'b0;
    rate_known = 1'b1;
    rate_now = switch_target == SLOW;
    done_cycles = slow_cycles(done - switch_start);
    if (done_cycles > worst_complete)
      worst_complete = done_cycles;
    if (!new_edge_seen) begin
      fail("switch_first_edge", $sformatf("switch %0d reported the new rate at %0t ps with no edge of the new source",
                                          switch_count, done));
      return;
    end
    first_cycles = slow_cycles(first_new_edge - switch_start);
    if (first_cycles > worst_first_edge)
      worst_first_edge = first_cycles;
    if (first_new_edge - last_old_edge > longest_stop)
      longest_stop = first_new_edge - last_old_edge;
    $write("mux switch %0d to %s: latched at %0t ps, last old edge +%0d ps, ", switch_count,
           switch_target == SLOW ? "reduced" : "full", switch_start, last_old_edge - switch_start);
    $display("first new edge +%0d ps (%.2f slow cycles), pending cleared +%0d ps (%.2f slow cycles)",
             first_new_edge - switch_start, first_cycles, done - switch_start, done_cycles);
    if (first_cycles > SWITCH_LIMIT_CYCLES)
      fail("switch_first_edge", $sformatf("switch %0d: first edge of the new source %.2f slow cycles after the command",
                                          switch_count, first_cycles));
    if (done_cycles > SWITCH_LIMIT_CYCLES)
      fail("switch_complete", $sformatf("switch %0d: pending cleared %.2f slow cycles after the command", switch_count,
                                        done_cycles));
  endfunction

  // cells at the ports, judged from the first edges after the power-on reset
  typedef struct {
    cell_t beats;
    logic [7:0] owed;
    logic [7:0] delivered;
    bit distribution;
    int stage;
  } entry_t;

  entry_t expected [int unsigned];
  int stage = 0;
  bit distribution = 1'b0;
  bit reset_seen = 1'b0;
  int start_edges = 0;
  bit judging = 1'b0;
  cell_t ingress_cell [8];
  cell_t egress_cell [8];
  int ingress_beat [8] = '{default: 0};
  int egress_beat [8] = '{default: 0};
  int unsigned last_serial [8][8][2];
  bit serial_seen [8][8][2];
  longint cells_in = 0;
  longint copies_checked = 0;
  longint cells_discarded = 0;
  longint ingress_cuts = 0;

  always @(u_bench.core_reset_n)
    if (u_bench.core_reset_n === 1'b0)
      reset_seen = 1'b1;

  // configuration from the completed CONTROL writes
  always @(posedge u_bench.apb_clk) begin
    #(1);
    if (u_bench.apb_psel && u_bench.apb_penable && u_bench.apb_pready === 1'b1 && u_bench.apb_pslverr === 1'b0
        && u_bench.apb_pwrite && u_bench.apb_paddr == 12'h004) begin
      stage = int'(u_bench.apb_pwdata[1:0]);
      distribution = u_bench.apb_pwdata[4];
    end
  end

  // beats are taken as the element takes them, at the rising edge
  always @(posedge mux_clock) begin
    if (!judging && reset_seen && u_bench.core_reset_n === 1'b1) begin
      start_edges++;
      judging = start_edges >= START_EDGES;
    end
    if (judging)
      for (int p = 0; p < 8; p++)
        ingress_sample(p);
  end

  // and sent from the rising edge, so they are read at the falling edge
  always @(negedge mux_clock)
    if (judging)
      for (int o = 0; o < 8; o++)
        egress_sample(o);

  function automatic void ingress_sample(int p);
    logic valid;
    valid = u_bench.ingress_valid[p];
    if (valid === 1'b1) begin
      ingress_cell[p][ingress_beat[p]] = u_bench.ingress_data[p];
      ingress_beat[p]++;
      if (ingress_beat[p] == 8) begin
        ingress_beat[p] = 0;
        arrival(p);
      end
    end
    else if (ingress_beat[p] != 0) begin
      ingress_cuts++;
      ingress_beat[p] = 0;
    end
  endfunction

  function automatic void arrival(int p);
    logic [63:0] header;
    entry_t entry;
    header = ingress_cell[p][0];
    if (header_fault(header, stage, distribution) != 0) begin
      cells_discarded++;
      return;
    end
    entry.beats = ingress_cell[p];
    entry.owed = distribution ? 8'hFF : route_mask(header, stage);
    entry.delivered = '0;
    entry.distribution = distribution;
    entry.stage = stage;
    expected[tag_key(header)] = entry;
    cells_in++;
  endfunction

  function automatic void egress_sample(int o);
    logic valid;
    valid = u_bench.egress_valid[o];
    if (valid !== 1'b0 && valid !== 1'b1) begin
      fail("ports_known", $sformatf("egress%0d_valid is %b at %0t ps", o, valid, $time));
      return;
    end
    if (valid) begin
      egress_cell[o][egress_beat[o]] = u_bench.egress_data[o];
      egress_beat[o]++;
      if (egress_beat[o] == 8) begin
        egress_beat[o] = 0;
        received(o, egress_cell[o]);
      end
    end
    else if (egress_beat[o] != 0) begin
      fail("corrupted", $sformatf("output %0d ended a cell after %0d beats at %0t ps", o, egress_beat[o], $time));
      egress_beat[o] = 0;
    end
  endfunction

`ifdef RATE_SWITCH_BAD_CELLS
  // a damaged copy of the outputs: one copy dropped, one sent twice and one held back behind a later cell of its flow
  int copies_seen = 0;
  int held_output = -1;
  cell_t held_cell;

  function automatic void received(int o, cell_t beats);
    copies_seen++;
    if (copies_seen == 1000)
      return;
    if (copies_seen == 2000)
      delivery(o, beats);
    if (copies_seen == 3000) begin
      held_output = o;
      held_cell = beats;
      return;
    end
    delivery(o, beats);
    if (o == held_output && tag_input(beats[0]) == tag_input(held_cell[0])
        && priority_of(beats[0]) == priority_of(held_cell[0])) begin
      delivery(o, held_cell);
      held_output = -1;
    end
  endfunction
`else
  function automatic void received(int o, cell_t beats);
    delivery(o, beats);
  endfunction
`endif

  function automatic void delivery(int o, cell_t beats);
    logic [63:0] header;
    logic [63:0] expected_header;
    int unsigned key;
    int source;
    int unsigned serial;
    int high;
    entry_t entry;
    header = beats[0];
    key = tag_key(header);
    source = tag_input(header);
    serial = tag_sequence(header);
    copies_checked++;
    if (!expected.exists(key)) begin
      fail("misrouted", $sformatf("output %0d sent input %0d serial %0d at %0t ps, which never arrived", o, source,
                                  serial, $time));
      return;
    end
    entry = expected[key];
    high = int'(priority_of(entry.beats[0]));
    if (entry.distribution ? entry.delivered != '0 : entry.delivered[o]) begin
      fail("duplicated", $sformatf("output %0d sent input %0d serial %0d again at %0t ps", o, source, serial, $time));
      return;
    end
    if (!entry.owed[o]) begin
      fail("misrouted", $sformatf("output %0d sent input %0d serial %0d at %0t ps, owed %08b", o, source, serial,
                                  $time, entry.owed));
      return;
    end
    entry.delivered[o] = 1'b1;
    expected[key] = entry;
    if (serial_seen[source][o][high] && serial <= last_serial[source][o][high])
      fail("reordered", $sformatf("output %0d sent input %0d serial %0d after serial %0d at %0t ps", o, source, serial,
                                  last_serial[source][o][high], $time));
    else begin
      serial_seen[source][o][high] = 1'b1;
      last_serial[source][o][high] = serial;
    end
    expected_header = entry.distribution ? entry.beats[0] : copy_header(entry.beats[0], entry.stage, o);
    if (header !== expected_header)
      fail("corrupted", $sformatf("output %0d input %0d serial %0d header %016h, expected %016h", o, source, serial,
                                  header, expected_header));
    for (int b = 1; b < 8; b++)
      if (beats[b] !== entry.beats[b]) begin
        fail("corrupted", $sformatf("output %0d input %0d serial %0d beat %0d is %016h, expected %016h", o, source,
                                    serial, b, beats[b], entry.beats[b]));
        break;
      end
  endfunction

  // summary when the bench ends the run
  function automatic string width_text(time width);
    return width == NO_PHASE ? "none" : $sformatf("%0d", width);
  endfunction

  int minimum_switches = 20;

  initial
    void'($value$plusargs("min_switches=%d", minimum_switches));

  final begin
    int failures;
    longint lost_copies;
    lost_copies = 0;
    foreach (expected[key]) begin
      logic [7:0] missing;
      missing = expected[key].owed & ~expected[key].delivered;
      if (expected[key].distribution)
        missing = expected[key].delivered == '0 ? 8'h01 : 8'h00;
      lost_copies += $countones(missing);
      if (missing != '0)
        fail("lost", $sformatf("input %0d serial %0d never left on %s", tag_input(expected[key].beats[0]),
                               tag_sequence(expected[key].beats[0]),
                               expected[key].distribution ? "any output" : $sformatf("outputs %08b", missing)));
    end
    if (switch_open)
      fail("switch_complete", $sformatf("switch %0d, latched at %0t ps, had not completed when the run ended",
                                        switch_count, switch_start));
    if (switch_count < minimum_switches)
      fail("switch_count", $sformatf("%0d switches, at least %0d wanted", switch_count, minimum_switches));
    if (!edge_seen)
      fail("clock_known", "clk_core never toggled");
    if (edge_file != 0)
      $fclose(edge_file);

    $display("FIGURE switches %0d", switch_count);
    $display("FIGURE switch_retargets %0d", retargeted);
    $display("FIGURE worst_switch_slow_cycles %.2f", worst_complete);
    $display("FIGURE worst_first_edge_slow_cycles %.2f", worst_first_edge);
    $display("FIGURE longest_clock_stop_ps %0d", longest_stop);
    $display("FIGURE shortest_phase_ps %s", width_text(shortest_high < shortest_low ? shortest_high : shortest_low));
    $display("FIGURE shortest_high_ps %s", width_text(shortest_high));
    $display("FIGURE shortest_low_ps %s", width_text(shortest_low));
    $display("FIGURE shortest_phase_in_switch_ps %s", width_text(shortest_in_switch));
    $display("FIGURE phases %0d", high_phases + low_phases);
    $display("FIGURE edges %0d", edges);
    $display("FIGURE cells_in %0d", cells_in);
    $display("FIGURE copies_checked %0d", copies_checked);
    $display("FIGURE cells_discarded %0d", cells_discarded);
    $display("FIGURE ingress_cuts %0d", ingress_cuts);
    $display("FIGURE lost %0d", lost_copies);
    $display("FIGURE duplicated %0d", check_failed["duplicated"]);
    $display("FIGURE reordered %0d", check_failed["reordered"]);
    $display("FIGURE misrouted %0d", check_failed["misrouted"]);
    $display("FIGURE corrupted %0d", check_failed["corrupted"]);

    failures = 0;
    foreach (check_order[i]) begin
      $display("RATE CHECK %s %s (%0d failed)", check_order[i], check_failed[check_order[i]] == 0 ? "PASS" : "FAIL",
               check_failed[check_order[i]]);
      if (check_failed[check_order[i]] != 0)
        failures++;
    end
    if (failures == 0)
      $display("RATE SWITCH PASS");
    else begin
      $display("RATE SWITCH FAIL (%0d checks failed)", failures);
      $error("rate switch monitor: %0d checks failed", failures);
    end
  end

endmodule
