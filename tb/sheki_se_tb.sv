module sheki_se_tb;

  timeunit 1ps;
  timeprecision 1ps;

  import sheki_se_model_pkg::*;

  // register map
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CONTROL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] SWITCH = 12'h00C;
  localparam logic [11:0] DOWNSTREAM_LIMIT = 12'h010;
  localparam logic [11:0] RESYNC = 12'h014;
  localparam logic [11:0] SLOT_ERRORS = 12'h018;
  localparam logic [11:0] SWITCH_ERRORS = 12'h01C;
  localparam logic [11:0] CREDIT_LIMIT = 12'h040;
  localparam logic [11:0] CREDIT_STATE = 12'h060;
  localparam logic [11:0] CELLS_IN = 12'h100;
  localparam logic [11:0] HEADER_ERRORS = 12'h120;
  localparam logic [11:0] CREDIT_VIOLATIONS = 12'h140;
  localparam logic [11:0] FRAME_ERRORS = 12'h160;
  localparam logic [11:0] CELLS_OUT = 12'h180;
  localparam logic [31:0] ID_VALUE = 32'h5345_0001;

  localparam int STATUS_DRAINED = 0;
  localparam int STATUS_RATE = 1;
  localparam int STATUS_PENDING = 2;
  localparam int STATUS_STARTED = 3;

  localparam int LATENCY_LIMIT = 18;
  // two apb_clk periods in full-rate cycles
  localparam int READ_HOLD_CYCLES = 20;

  // sink credit modes
  localparam int SINK_AUTO = 0;
  localparam int SINK_STOPPED = 1;
  localparam int SINK_MANUAL = 2;

  // source traffic kinds
  localparam int TRAFFIC_NONE = 0;
  localparam int TRAFFIC_UNIFORM = 1;
  localparam int TRAFFIC_FIXED = 2;
  localparam int TRAFFIC_ROTATE = 3;
  localparam int TRAFFIC_SWEEP = 4;
  localparam int TRAFFIC_PAIR = 5;
  localparam int TRAFFIC_SHORT = 6;

  // clocks, resets and test pins
  logic clk_fast = 1'b0;
  logic clk_slow = 1'b0;
  logic apb_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_reset_n = 1'b1;
  logic apb_reset_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_enable = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  // west and east links
  logic [7:0][63:0] ingress_data = '0;
  logic [7:0] ingress_valid = '0;
  logic ingress_slot = 1'b0;
  wire [7:0] ingress_credit;
  wire [7:0][63:0] egress_data;
  wire [7:0] egress_valid;
  logic [7:0] egress_credit = '0;

  // apb
  logic [11:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  logic [2:0] apb_pprot = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  sheki_se dut (
    .clk_fast(clk_fast),
    .clk_slow(clk_slow),
    .apb_clk(apb_clk),
    .scan_clk(scan_clk),
    .core_reset_n(core_reset_n),
    .apb_reset_n(apb_reset_n),
    .test_mode(test_mode),
    .scan_enable(scan_enable),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .ingress0_data(ingress_data[0]),
    .ingress0_valid(ingress_valid[0]),
    .ingress1_data(ingress_data[1]),
    .ingress1_valid(ingress_valid[1]),
    .ingress2_data(ingress_data[2]),
    .ingress2_valid(ingress_valid[2]),
    .ingress3_data(ingress_data[3]),
    .ingress3_valid(ingress_valid[3]),
    .ingress4_data(ingress_data[4]),
    .ingress4_valid(ingress_valid[4]),
    .ingress5_data(ingress_data[5]),
    .ingress5_valid(ingress_valid[5]),
    .ingress6_data(ingress_data[6]),
    .ingress6_valid(ingress_valid[6]),
    .ingress7_data(ingress_data[7]),
    .ingress7_valid(ingress_valid[7]),
    .ingress_slot(ingress_slot),
    .ingress0_credit(ingress_credit[0]),
    .ingress1_credit(ingress_credit[1]),
    .ingress2_credit(ingress_credit[2]),
    .ingress3_credit(ingress_credit[3]),
    .ingress4_credit(ingress_credit[4]),
    .ingress5_credit(ingress_credit[5]),
    .ingress6_credit(ingress_credit[6]),
    .ingress7_credit(ingress_credit[7]),
    .egress0_data(egress_data[0]),
    .egress0_valid(egress_valid[0]),
    .egress1_data(egress_data[1]),
    .egress1_valid(egress_valid[1]),
    .egress2_data(egress_data[2]),
    .egress2_valid(egress_valid[2]),
    .egress3_data(egress_data[3]),
    .egress3_valid(egress_valid[3]),
    .egress4_data(egress_data[4]),
    .egress4_valid(egress_valid[4]),
    .egress5_data(egress_data[5]),
    .egress5_valid(egress_valid[5]),
    .egress6_data(egress_data[6]),
    .egress6_valid(egress_valid[6]),
    .egress7_data(egress_data[7]),
    .egress7_valid(egress_valid[7]),
    .egress0_credit(egress_credit[0]),
    .egress1_credit(egress_credit[1]),
    .egress2_credit(egress_credit[2]),
    .egress3_credit(egress_credit[3]),
    .egress4_credit(egress_credit[4]),
    .egress5_credit(egress_credit[5]),
    .egress6_credit(egress_credit[6]),
    .egress7_credit(egress_credit[7]),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_pprot(apb_pprot),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  // the bench class writes only these; module processes copy them to the pins, because a simulator may not
  // propagate a variable written from a class method through the design's continuous assignments
  logic [7:0][63:0] want_ingress_data = '0;
  logic [7:0] want_ingress_valid = '0;
  logic want_ingress_slot = 1'b0;
  logic [7:0] want_egress_credit = '0;
  logic want_core_reset_n = 1'b1;
  logic want_apb_reset_n = 1'b1;
  logic [11:0] want_apb_paddr = '0;
  logic want_apb_psel = 1'b0;
  logic want_apb_penable = 1'b0;
  logic want_apb_pwrite = 1'b0;
  logic [31:0] want_apb_pwdata = '0;
  logic [3:0] want_apb_pstrb = '0;
  logic [2:0] want_apb_pprot = '0;
  event pins_changed;

  always @(pins_changed) begin
    core_reset_n = want_core_reset_n;
    apb_reset_n = want_apb_reset_n;
    apb_paddr = want_apb_paddr;
    apb_psel = want_apb_psel;
    apb_penable = want_apb_penable;
    apb_pwrite = want_apb_pwrite;
    apb_pwdata = want_apb_pwdata;
    apb_pstrb = want_apb_pstrb;
    apb_pprot = want_apb_pprot;
  end

  // run selection
  string test_name = "workload";
  int unsigned random_state = 32'h2545_F491;

  // named checks
  string check_order [$];
  int check_total [string];
  int check_failed [string];

  sheki_se_model model;

  // clock sources
  int fast_half_ps = 500;
  time fast_rise = 0;
  time slow_rise = 0;

  initial begin
    forever begin
      #(fast_half_ps);
      if (!clk_fast)
        fast_rise = $time;
      clk_fast = ~clk_fast;
    end
  end

  // clk_slow is asynchronous to clk_fast, 1333 ps
  initial begin
    #(371);
    forever begin
      slow_rise = $time;
      clk_slow = 1'b1;
      #(667);
      clk_slow = 1'b0;
      #(666);
    end
  end

  initial begin
    #(1730);
    forever begin
      apb_clk = 1'b1;
      #(5000);
      apb_clk = 1'b0;
      #(5000);
    end
  end

  initial begin
    #(2950);
    forever begin
      scan_clk = ~scan_clk;
      #(5000);
    end
  end

  // bench cycle: every neighbor runs at the negative edge of the element's active source
  int unsigned cycle = 0;
  bit bench_rate = 1'b0;
  int unsigned judge_from = 32'hFFFF_FFFF;

  // slot marker
  bit marker_on = 1'b0;
  int unsigned marker_ref = 0;
  int unsigned marker_from = 0;
  int unsigned marker_extra = 0;

  // start after a core reset
  bit await_start = 1'b0;
  bit start_without_marker = 1'b0;
  bit start_marker_seen = 1'b0;
  int unsigned start_marker_cycle = 0;
  int unsigned release_cycle = 0;
  int unsigned first_credit_cycle = 0;
  string start_check = "R10_no_credit_before_marker";

  // from the first read of drained to the new rate, a credit pulse would reach a neighbor whose clock may be stopped
  bit switch_guard = 1'b0;

  // once a write of hold has ended, no new cell may start on any output
  bit hold_guard = 1'b0;

  // a downstream neighbor that breaks the switch sequence and returns a credit every cycle
  bit credit_flood = 1'b0;

  // while the element's rate is not known the neighbors cannot count its credit pulses
  bit credit_blind = 1'b0;

  // core reset state
  bit core_in_reset = 1'b0;
  int unsigned reset_cycle = 0;
  time core_reset_edge = 0;

  // upstream neighbors (sources)
  typedef struct packed {
    cell_t beats;
    logic force_send;
    logic ignored;
    logic [3:0] cut;
    logic [31:0] not_before;
  } send_t;

  send_t source_queue [8][$];
  send_t source_cell [8];
  bit source_busy [8];
  int source_beat [8];
  int unsigned source_last_beat [8];
  int usable [8];
  int usable_cap [8];
  bit source_run [8];
  bit source_ignores_hold [8];
  bit sources_hold = 1'b0;
  int traffic [8];
  int traffic_output [8];
  int traffic_gap [8];
  int traffic_gap_count [8] = '{default: 0};
  int unsigned next_sequence [8] = '{default: 0};
  int unsigned credits_seen [8];
  int multicast_percent = 0;
  int high_percent = 0;
  int error_percent = 0;
  int cut_percent [8];
  int violate_percent [8];
  int unsigned short_cells_left [8];
  bit wide_ranges = 1'b0;

  // downstream neighbors (sinks)
  cell_t sink_cell [8];
  int sink_beat [8];
  int unsigned sink_start [8];
  int neighbor_upstream [8];
  int neighbor_held [8];
  int unsigned sink_free [8][$];
  int sink_mode [8];
  int sink_manual [8];
  bit sinks_hold = 1'b0;
  int sink_delay_min = 2;
  int sink_delay_max = 5;
  bit sink_check_credit [8];
  bit cut_allowed = 1'b0;
  int sink_cuts [8];
  int unsigned delivered [8] = '{default: 0};
  string scoreboard_check = "scoreboard";

  // delivery records
  typedef struct packed {
    int output_port;
    int input_port;
    int unsigned serial;
    int latency;
    logic high;
    int unsigned cycle;
    int unsigned sent;
  } record_t;

  record_t records [$];
  bit recording = 1'b0;

  // egress throughput window
  bit window_on = 1'b0;
  longint window_beats = 0;
  int unsigned window_cycles = 0;

  // clk_core seen from the ports
  bit edge_watch = 1'b0;
  bit edge_any_source = 1'b0;
  time last_edge = 0;
  time shortest_edge_gap = 64'd1000000000;
  int unsigned edges_seen = 0;

  // configuration as written
  bit hold_shadow = 1'b0;
  int downstream_limit_shadow = 16;
  int slot_errors_expected = 0;

  // apb
  bit apb_abort = 1'b0;
  int apb_wait_limit = 400;
  time apb_end_time = 0;
  time apb_idle_from = 1;
  time apb_started_at = 0;
  int unsigned apb_ready_cycle = 0;
  bit apb_busy = 1'b0;

  class sheki_se_bench;

    // checks

    function automatic void note(string name, bit ok, string message);
      if (!check_total.exists(name)) begin
        check_order.push_back(name);
        check_total[name] = 0;
        check_failed[name] = 0;
      end
      check_total[name]++;
      if (!ok) begin
        check_failed[name]++;
        if (check_failed[name] <= 6)
          $display("MISS %s at %0t ps, cycle %0d: %s", name, $time, cycle, message);
      end
    endfunction

    // a check that has been named and passes when nothing fails under it
    function automatic void declare(string name);
      note(name, 1'b1, "");
    endfunction

    task automatic finish_bench();
      int failures;
      failures = 0;
      $display("FIGURE cycles %0d", cycle);
      foreach (check_order[i]) begin
        string name;
        name = check_order[i];
        $display("CHECK %s %s (%0d checked, %0d failed)", name, check_failed[name] == 0 ? "PASS" : "FAIL",
                 check_total[name], check_failed[name]);
        if (check_failed[name] != 0)
          failures++;
      end
      if (failures == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL (%0d checks failed)", failures);
      $finish;
    endtask

    // random numbers (xorshift), the same in every simulator

    function automatic int unsigned random32();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 17;
      random_state ^= random_state << 5;
      return random_state;
    endfunction

    function automatic int random_below(int limit);
      return int'(random32() % limit);
    endfunction

    function automatic int random_between(int low, int high);
      return low + random_below(high - low + 1);
    endfunction

    // cells

    function automatic cell_t build_cell(int p, logic multicast, logic high, logic [1:0] reserved,
                                         logic [11:0] low_dest, logic [11:0] high_dest);
      cell_t beats;
      logic [27:0] payload;
      payload = {3'(p), 25'(next_sequence[p])};
      next_sequence[p]++;
      beats[0] = make_header(multicast, high, reserved, low_dest, high_dest, payload);
      for (int b = 1; b < 8; b++)
        beats[b] = {random32(), random32()};
      return beats;
    endfunction

    function automatic logic [11:0] random_dest();
      return 12'(random32());
    endfunction

    function automatic logic [11:0] dest_with(int stage, int value);
      return set_digit(random_dest(), stage, 3'(value));
    endfunction

    function automatic cell_t unicast_cell(int p, int stage, int out, logic high);
      return build_cell(p, 1'b0, high, 2'b00, dest_with(stage, out), random_dest());
    endfunction

    // multicast range with equal digits above the stage digit
    function automatic cell_t range_cell(int p, int stage, int first, int last, logic high, logic [1:0] reserved);
      logic [11:0] base;
      logic [11:0] low_dest;
      logic [11:0] high_dest;
      logic [11:0] mask;
      logic [11:0] low_part;
      logic [11:0] high_part;
      logic [11:0] swap;
      base = random_dest();
      mask = 12'((1 << (3 * stage)) - 1);
      low_part = random_dest() & mask;
      high_part = random_dest() & mask;
      if (first == last && low_part > high_part) begin
        swap = low_part;
        low_part = high_part;
        high_part = swap;
      end
      low_dest = (set_digit(base, stage, 3'(first)) & ~mask) | low_part;
      high_dest = (set_digit(base, stage, 3'(last)) & ~mask) | high_part;
      return build_cell(p, 1'b1, high, reserved, low_dest, high_dest);
    endfunction

    // any multicast range with low <= high, digits above the stage digit free
    function automatic cell_t wide_cell(int p, logic high);
      logic [11:0] a;
      logic [11:0] b;
      logic [11:0] swap;
      a = random_dest();
      b = random_dest();
      if (a > b) begin
        swap = a;
        a = b;
        b = swap;
      end
      return build_cell(p, 1'b1, high, 2'b00, a, b);
    endfunction

    // header faults: 1 check field, 2 low above high, 3 upper digits differ
    function automatic cell_t faulty_cell(int p, int kind, int stage);
      cell_t beats;
      logic [11:0] low_dest;
      logic [11:0] high_dest;
      int bit_index;
      case (kind)
        1: begin
          beats = unicast_cell(p, stage, random_below(8), random_below(2) == 1);
          bit_index = random_below(64);
          if (bit_index >= 8 && bit_index < 36)
            bit_index = random_below(8);
          beats[0][bit_index] = ~beats[0][bit_index];
        end
        2: begin
          high_dest = 12'(random_below(4000));
          low_dest = high_dest + 12'(1 + random_below(4095 - int'(high_dest)));
          beats = build_cell(p, 1'b1, random_below(2) == 1, 2'b00, low_dest, high_dest);
        end
        default: begin
          low_dest = random_dest();
          low_dest[11:9] = 3'(random_below(7));
          high_dest = low_dest;
          high_dest[11:9] = low_dest[11:9] + 3'(1 + random_below(7 - int'(low_dest[11:9])));
          for (int k = stage + 1; k < 3; k++)
            high_dest = set_digit(high_dest, k, 3'(random_below(8)));
          beats = build_cell(p, 1'b1, random_below(2) == 1, 2'b00, low_dest, high_dest);
        end
      endcase
      return beats;
    endfunction

    function automatic send_t plain(cell_t beats);
      send_t item;
      item.beats = beats;
      item.force_send = 1'b0;
      item.ignored = 1'b0;
      item.cut = 4'd0;
      item.not_before = 0;
      return item;
    endfunction

    task automatic send(int p, cell_t beats);
      source_queue[p].push_back(plain(beats));
    endtask

    task automatic send_at(int p, cell_t beats, int unsigned at);
      send_t item;
      item = plain(beats);
      item.not_before = at;
      source_queue[p].push_back(item);
    endtask

    function automatic cell_t traffic_cell(int p);
      int roll;
      int first;
      int last;
      int kind;
      logic high;
      high = random_below(100) < high_percent;
      if (traffic[p] == TRAFFIC_FIXED || traffic[p] == TRAFFIC_SHORT)
        return unicast_cell(p, model.stage, traffic_output[p], high);
      if (traffic[p] == TRAFFIC_ROTATE) begin
        traffic_output[p]++;
        return unicast_cell(p, model.stage, 1 + traffic_output[p] % 7, high);
      end
      if (traffic[p] == TRAFFIC_PAIR) begin
        traffic_gap_count[p]++;
        return unicast_cell(p, model.stage, (traffic_output[p] + traffic_gap_count[p] % 2) % 8, high);
      end
      if (traffic[p] == TRAFFIC_SWEEP) begin
        first = traffic_output[p];
        traffic_output[p] = (traffic_output[p] + 1) % 8;
        if (random_below(100) < multicast_percent)
          return range_cell(p, model.stage, first, first, high, 2'(random_below(4)));
        return unicast_cell(p, model.stage, first, high);
      end
      roll = random_below(100);
      if (roll < error_percent) begin
        kind = 1 + random_below(3);
        if (kind == 3 && (model.stage == 3 || model.distribution))
          kind = 1;
        return faulty_cell(p, kind, model.stage);
      end
      if (roll < error_percent + multicast_percent) begin
        if (wide_ranges)
          return wide_cell(p, high);
        first = random_below(8);
        last = random_below(8);
        if (first > last) begin
          kind = first;
          first = last;
          last = kind;
        end
        return range_cell(p, model.stage, first, last, high, 2'(random_below(4)));
      end
      return unicast_cell(p, model.stage, random_below(8), high);
    endfunction

    // engine

    function automatic int phase_of(int unsigned at);
      return int'((at - marker_ref) & 32'd7);
    endfunction

    function automatic int unsigned next_phase_zero(int unsigned after);
      int unsigned at;
      at = after;
      while (phase_of(at) != 0)
        at++;
      return at;
    endfunction

    function automatic void schedule_free(int o);
      int unsigned at;
      at = cycle + int'(random_between(sink_delay_min, sink_delay_max));
      if (sink_free[o].size() > 0 && sink_free[o][sink_free[o].size() - 1] > at)
        at = sink_free[o][sink_free[o].size() - 1];
      sink_free[o].push_back(at);
    endfunction

    function automatic void finish_cell(int o);
      string error;
      int latency;
      int source;
      record_t item;
      schedule_free(o);
      delivered[o]++;
      error = model.delivery(o, sink_cell[o], sink_start[o], latency, source);
      note(scoreboard_check, error == "", error);
      if (recording) begin
        item.output_port = o;
        item.input_port = int'(tag_input(sink_cell[o][0]));
        item.serial = tag_sequence(sink_cell[o][0]);
        item.latency = latency;
        item.high = priority_of(sink_cell[o][0]);
        item.cycle = sink_start[o];
        item.sent = sink_start[o] - 32'(latency);
        records.push_back(item);
      end
    endfunction

    function automatic void sink_sample(int o);
      logic valid;
      valid = egress_valid[o];
      if (valid !== 1'b0 && valid !== 1'b1) begin
        note("outputs_known", 1'b0, $sformatf("egress%0d_valid is %b", o, valid));
        return;
      end
      if (valid) begin
        if (window_on)
          window_beats++;
        if (sink_beat[o] == 0) begin
          sink_start[o] = cycle;
          if (sink_check_credit[o])
            note("downstream_credit_respected", neighbor_upstream[o] > 0,
                 $sformatf("output %0d sent a cell without a downstream credit", o));
          if (hold_guard)
            note("hold_starts_no_select", 1'b0, $sformatf("output %0d started a cell while hold was set", o));
          neighbor_upstream[o]--;
          neighbor_held[o]++;
        end
        sink_cell[o][sink_beat[o]] = egress_data[o];
        sink_beat[o]++;
        if (sink_beat[o] == 8) begin
          sink_beat[o] = 0;
          finish_cell(o);
        end
      end
      else if (sink_beat[o] != 0) begin
        note("egress_cells_whole", cut_allowed, $sformatf("output %0d ended a cell after %0d beats", o, sink_beat[o]));
        sink_cuts[o]++;
        sink_beat[o] = 0;
        schedule_free(o);
      end
    endfunction

    function automatic void credit_sample(int p);
      logic pulse;
      string error;
      bit in_time;
      pulse = ingress_credit[p];
      if (pulse !== 1'b0 && pulse !== 1'b1) begin
        note("outputs_known", 1'b0, $sformatf("ingress%0d_credit is %b", p, pulse));
        return;
      end
      if (!pulse || core_in_reset || credit_blind)
        return;
      if (await_start) begin
        if (start_without_marker)
          in_time = cycle >= release_cycle + 16;
        else
          in_time = start_marker_seen && cycle > start_marker_cycle;
        note(start_check, in_time, $sformatf("input %0d credit in cycle %0d, reset released in cycle %0d, marker %s %0d",
                                             p, cycle, release_cycle, start_marker_seen ? "in cycle" : "not yet", start_marker_cycle));
        await_start = 1'b0;
        first_credit_cycle = cycle;
      end
      if (switch_guard)
        note("no_credit_pulse_after_drained", 1'b0,
             $sformatf("input %0d credit pulse after drained was read, before the new rate", p));
      error = model.credit_pulse(p);
      note("credit_within_limit", error == "", error);
      credits_seen[p]++;
      if (usable_cap[p] != 0 && usable[p] >= usable_cap[p])
        usable[p] = usable_cap[p];
      else
        usable[p]++;
    endfunction

    function automatic void quiet_checks();
      if (core_in_reset && cycle >= reset_cycle + 1) begin
        note("outputs_quiet_in_reset", egress_valid == 8'h00 && ingress_credit == 8'h00,
             $sformatf("egress valid %08b, ingress credit %08b while the core is in reset", egress_valid, ingress_credit));
      end
      if (!core_in_reset && await_start)
        note("outputs_quiet_until_start", egress_valid == 8'h00,
             $sformatf("egress valid %08b before the element started", egress_valid));
    endfunction

    function automatic bit may_start(int p);
      send_t head;
      if (source_queue[p].size() > 0) begin
        head = source_queue[p][0];
        if (cycle < head.not_before)
          return 1'b0;
        if (head.ignored)
          return 1'b1;
        if ((sources_hold && !source_ignores_hold[p]) || !source_run[p])
          return 1'b0;
        return usable[p] > 0 || head.force_send;
      end
      if (sources_hold || !source_run[p] || traffic[p] == TRAFFIC_NONE)
        return 1'b0;
      if (cycle < source_last_beat[p] + 1 + traffic_gap[p])
        return 1'b0;
      return usable[p] > 0 || random_below(100) < violate_percent[p];
    endfunction

    function automatic void source_drive(int p);
      send_t item;
      int beats_in_cell;
      int outcome;
      if (source_busy[p]) begin
        beats_in_cell = source_cell[p].cut != 0 ? int'(source_cell[p].cut) : 8;
        if (source_beat[p] + 1 < beats_in_cell) begin
          source_beat[p]++;
          want_ingress_valid[p] = 1'b1;
          want_ingress_data[p] = source_cell[p].beats[source_beat[p]];
          return;
        end
        source_busy[p] = 1'b0;
        source_last_beat[p] = cycle - 1;
        if (source_cell[p].cut != 0) begin
          want_ingress_valid[p] = 1'b0;
          return;
        end
      end
      if (!may_start(p)) begin
        want_ingress_valid[p] = 1'b0;
        return;
      end
      // one path only: a side effect in either arm of an if was seen to be evaluated for both
      if (source_queue[p].size() == 0) begin
        item = plain(traffic_cell(p));
        if (usable[p] > 0 && random_below(100) < cut_percent[p])
          item.cut = 4'(random_between(1, 7));
        // one beat, then valid low for a cycle
        if (traffic[p] == TRAFFIC_SHORT) begin
          item.cut = 4'd1;
          short_cells_left[p]--;
          if (short_cells_left[p] == 0)
            traffic[p] = TRAFFIC_NONE;
        end
        source_queue[p].push_back(item);
      end
      item = source_queue[p].pop_front();
      source_cell[p] = item;
      source_busy[p] = 1'b1;
      source_beat[p] = 0;
      want_ingress_valid[p] = 1'b1;
      want_ingress_data[p] = item.beats[0];
      if (!item.ignored) begin
        outcome = model.arrival(p, item.beats, cycle, int'(item.cut));
        if (usable[p] > 0)
          usable[p]--;
      end
    endfunction

    function automatic void sink_drive(int o);
      bit pulse;
      while (sink_free[o].size() > 0 && sink_free[o][0] <= cycle) begin
        void'(sink_free[o].pop_front());
        neighbor_held[o]--;
      end
      pulse = 1'b0;
      if (sink_mode[o] == SINK_MANUAL) begin
        if (sink_manual[o] > 0) begin
          pulse = 1'b1;
          sink_manual[o]--;
        end
      end
      else if (sink_mode[o] == SINK_AUTO && !sinks_hold)
        pulse = neighbor_held[o] + neighbor_upstream[o] < 16;
      if (credit_flood && o == 0)
        pulse = 1'b1;
      if (pulse)
        neighbor_upstream[o]++;
      want_egress_credit[o] = pulse;
    endfunction

    function automatic void marker_drive();
      bit marker;
      marker = marker_on && cycle >= marker_from && phase_of(cycle) == 7;
      if (marker_extra != 0 && cycle == marker_extra)
        marker = 1'b1;
      want_ingress_slot = marker;
      if (marker && await_start && !start_marker_seen && cycle > release_cycle) begin
        start_marker_seen = 1'b1;
        start_marker_cycle = cycle;
      end
    endfunction

    function automatic void step();
      if (cycle >= judge_from) begin
        for (int o = 0; o < 8; o++)
          sink_sample(o);
        for (int p = 0; p < 8; p++)
          credit_sample(p);
        quiet_checks();
      end
      for (int p = 0; p < 8; p++)
        source_drive(p);
      for (int o = 0; o < 8; o++)
        sink_drive(o);
      marker_drive();
      if (window_on)
        window_cycles++;
    endfunction


    function automatic void edge_event();
      time now;
      bit on_edge;
      now = $time;
      if (!edge_watch || now == last_edge || now == core_reset_edge)
        return;
      on_edge = ((edge_any_source || !bench_rate) && now == fast_rise) ||
                ((edge_any_source || bench_rate) && now == slow_rise);
      note("clock_core_edges", on_edge,
           $sformatf("an output changed at %0t ps, off the rising edges of the %s source", now, bench_rate ? "slow" : "fast"));
      if (last_edge != 0) begin
        if (now - last_edge < shortest_edge_gap)
          shortest_edge_gap = now - last_edge;
        note("clock_core_edges", now - last_edge >= 999,
             $sformatf("outputs changed %0t ps apart, at %0t and %0t ps", now - last_edge, last_edge, now));
      end
      last_edge = now;
      edges_seen++;
    endfunction

    // apb master

    task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                                input logic [3:0] strobe, output logic [31:0] read_data, output logic error,
                                output int waits, output bit timed_out);
      // one transfer at a time, whichever process asks
      while (apb_busy)
        wait (!apb_busy);
      apb_busy = 1'b1;
      // a transfer may start in the cycle in which the last one ended
      if ($time != apb_idle_from)
        @(negedge apb_clk);
      want_apb_paddr = address;
      want_apb_pwrite = write;
      want_apb_pwdata = data;
      want_apb_pstrb = strobe;
      want_apb_pprot = 3'(random32());
      want_apb_psel = 1'b1;
      want_apb_penable = 1'b0;
      -> pins_changed;
      apb_started_at = $time;
      @(negedge apb_clk);
      want_apb_penable = 1'b1;
      -> pins_changed;
      waits = 0;
      timed_out = 1'b0;
      forever begin
        #(1000);
        if (apb_pready === 1'b1)
          break;
        if (apb_abort || waits >= apb_wait_limit) begin
          timed_out = 1'b1;
          break;
        end
        waits++;
        @(negedge apb_clk);
      end
      read_data = apb_prdata;
      error = apb_pslverr;
      apb_end_time = $time + 4000;
      apb_ready_cycle = cycle;
      @(negedge apb_clk);
      want_apb_psel = 1'b0;
      want_apb_penable = 1'b0;
      want_apb_pwrite = 1'b0;
      -> pins_changed;
      apb_idle_from = $time;
      apb_busy = 1'b0;
    endtask

    function automatic string register_name(logic [11:0] address);
      case (address)
        ID: return "ID";
        CONTROL: return "CONTROL";
        STATUS: return "STATUS";
        SWITCH: return "SWITCH";
        DOWNSTREAM_LIMIT: return "DOWNSTREAM_LIMIT";
        RESYNC: return "RESYNC";
        SLOT_ERRORS: return "SLOT_ERRORS";
        SWITCH_ERRORS: return "SWITCH_ERRORS";
        default: ;
      endcase
      if (address >= CREDIT_LIMIT && address < CREDIT_LIMIT + 32)
        return $sformatf("CREDIT_LIMIT[%0d]", (address - CREDIT_LIMIT) / 4);
      if (address >= CREDIT_STATE && address < CREDIT_STATE + 32)
        return $sformatf("CREDIT_STATE[%0d]", (address - CREDIT_STATE) / 4);
      if (address >= CELLS_IN && address < CELLS_IN + 32)
        return $sformatf("CELLS_IN[%0d]", (address - CELLS_IN) / 4);
      if (address >= HEADER_ERRORS && address < HEADER_ERRORS + 32)
        return $sformatf("HEADER_ERRORS[%0d]", (address - HEADER_ERRORS) / 4);
      if (address >= CREDIT_VIOLATIONS && address < CREDIT_VIOLATIONS + 32)
        return $sformatf("CREDIT_VIOLATIONS[%0d]", (address - CREDIT_VIOLATIONS) / 4);
      if (address >= FRAME_ERRORS && address < FRAME_ERRORS + 32)
        return $sformatf("FRAME_ERRORS[%0d]", (address - FRAME_ERRORS) / 4);
      if (address >= CELLS_OUT && address < CELLS_OUT + 32)
        return $sformatf("CELLS_OUT[%0d]", (address - CELLS_OUT) / 4);
      return $sformatf("0x%03h", address);
    endfunction

    task automatic reg_write(logic [11:0] address, logic [31:0] data);
      logic [31:0] read_data;
      logic error;
      int waits;
      bit timed_out;
      apb_transfer(1'b1, address, data, 4'hF, read_data, error, waits, timed_out);
      note("apb_accesses", !timed_out && error === 1'b0,
           $sformatf("write of %08h to %s: %s", data, register_name(address), timed_out ? "no PREADY" : "PSLVERR"));
    endtask

    task automatic reg_read(logic [11:0] address, output logic [31:0] data);
      logic error;
      int waits;
      bit timed_out;
      apb_transfer(1'b0, address, 32'h0, 4'h0, data, error, waits, timed_out);
      note("apb_accesses", !timed_out && error === 1'b0,
           $sformatf("read of %s: %s", register_name(address), timed_out ? "no PREADY" : "PSLVERR"));
    endtask

    task automatic reg_expect(logic [11:0] address, logic [31:0] value, string check);
      logic [31:0] data;
      reg_read(address, data);
      note(check, data === value, $sformatf("%s reads %08h, expected %08h", register_name(address), data, value));
    endtask

    task automatic expect_slverr(bit write, logic [11:0] address, logic [31:0] data, logic [3:0] strobe, string check);
      logic [31:0] read_data;
      logic error;
      int waits;
      bit timed_out;
      apb_transfer(write, address, data, strobe, read_data, error, waits, timed_out);
      note(check, !timed_out && error === 1'b1,
           $sformatf("%s of %s (data %08h, strobe %04b) gave %s", write ? "write" : "read", register_name(address), data,
                     strobe, timed_out ? "no PREADY" : "no PSLVERR"));
    endtask

    // configuration

    task automatic set_control(int stage, bit distribution, bit hold);
      reg_write(CONTROL, 32'(stage) | (32'(distribution) << 4) | (32'(hold) << 8));
      model.stage = stage;
      model.distribution = distribution;
      hold_shadow = hold;
    endtask

    task automatic set_hold(bit hold);
      set_control(model.stage, model.distribution, hold);
    endtask

    task automatic set_limit(int p, int value);
      if (value > model.limit_ceiling[p])
        model.limit_ceiling[p] = value;
      reg_write(CREDIT_LIMIT + 12'(4 * p), 32'(value));
      model.limit[p] = value;
      model.limit_ceiling[p] = value;
    endtask

    task automatic set_downstream_limit(int value);
      reg_write(DOWNSTREAM_LIMIT, 32'(value));
      downstream_limit_shadow = value;
    endtask

    // the downstream neighbors count the element's credits afresh, as after a resynchronization; the element's
    // counters saturate at DOWNSTREAM_LIMIT, so every output ends with exactly the neighbor's count
    task automatic resync_sinks();
      for (int o = 0; o < 8; o++)
        neighbor_upstream[o] = 0;
      wait_cycles(24);
    endtask

    // waiting

    // the neighbor process counts the cycle before it acts; waiting for the count to move resumes after it acted
    task automatic next_cycle();
      int unsigned start;
      start = cycle;
      wait (cycle != start);
    endtask

    task automatic wait_cycles(int count);
      repeat (count) next_cycle();
    endtask

    function automatic bit sources_idle();
      for (int p = 0; p < 8; p++)
        if (source_busy[p] || source_queue[p].size() > 0 || (traffic[p] != TRAFFIC_NONE && !sources_hold && source_run[p]))
          return 1'b0;
      return 1'b1;
    endfunction

    function automatic bit sinks_idle();
      for (int o = 0; o < 8; o++)
        if (sink_beat[o] != 0)
          return 1'b0;
      return 1'b1;
    endfunction

    task automatic stop_traffic();
      for (int p = 0; p < 8; p++)
        traffic[p] = TRAFFIC_NONE;
    endtask

    task automatic wait_idle(int timeout, string check);
      int waited;
      waited = 0;
      while (waited < timeout && !(sources_idle() && sinks_idle() && model.owed_copies() == 0)) begin
        next_cycle();
        waited++;
      end
      note(check, waited < timeout,
           $sformatf("%0d copies still owed after %0d cycles:%s", model.owed_copies(), timeout, model.missing_report(8)));
      wait_cycles(24);
      if (waited < timeout)
        model.drop_optional();
      else
        model.abandon_owed();
    endtask

    task automatic wait_sources_done(int timeout);
      int waited;
      waited = 0;
      while (waited < timeout && !sources_idle()) begin
        next_cycle();
        waited++;
      end
    endtask

    task automatic settle_credits(int timeout, string check);
      int waited;
      bit settled;
      waited = 0;
      settled = 1'b0;
      while (!settled && waited < timeout) begin
        settled = 1'b1;
        for (int p = 0; p < 8; p++)
          if (model.upstream[p] != model.limit[p])
            settled = 1'b0;
        if (!settled) begin
          next_cycle();
          waited++;
        end
      end
      for (int p = 0; p < 8; p++)
        note(check, model.upstream[p] == model.limit[p],
             $sformatf("input %0d: the upstream holds %0d credits, limit %0d", p, model.upstream[p], model.limit[p]));
    endtask

    task automatic check_credit_state(string check);
      logic [31:0] data;
      for (int p = 0; p < 8; p++) begin
        reg_read(CREDIT_STATE + 12'(4 * p), data);
        note(check, data[4:0] == 5'd0 && int'(data[12:8]) == model.limit[p],
             $sformatf("CREDIT_STATE[%0d] is %08h: held %0d, upstream %0d, expected 0 and %0d", p, data, data[4:0],
                       data[12:8], model.limit[p]));
      end
    endtask

    task automatic check_counter(logic [11:0] address, int unsigned low, int unsigned high, string check);
      logic [31:0] data;
      reg_read(address, data);
      if (data != 0)
        nonzero_counters.push_back(address);
      note(check, data >= low && data <= high,
           low == high ? $sformatf("%s is %0d, expected %0d", register_name(address), data, low)
                       : $sformatf("%s is %0d, expected %0d to %0d", register_name(address), data, low, high));
    endtask

    // compare every counter with the model, then clear them all
    logic [11:0] nonzero_counters [$];

    task automatic check_counters(string check);
      for (int p = 0; p < 8; p++) begin
        check_counter(CELLS_IN + 12'(4 * p), model.cells_in[p], model.cells_in[p] + model.cells_in_slack[p], check);
        check_counter(HEADER_ERRORS + 12'(4 * p), model.header_errors[p], model.header_errors[p] + model.header_slack[p],
                      check);
        check_counter(CREDIT_VIOLATIONS + 12'(4 * p), model.credit_violations[p], model.credit_violations[p], check);
        check_counter(FRAME_ERRORS + 12'(4 * p), model.frame_errors[p], model.frame_errors[p], check);
        check_counter(CELLS_OUT + 12'(4 * p), model.cells_out[p], model.cells_out[p], check);
      end
      check_counter(SLOT_ERRORS, slot_errors_expected, slot_errors_expected, check);
      check_counter(SWITCH_ERRORS, 0, 0, check);
      // a write clears a counter; those that read 0 need none
      foreach (nonzero_counters[i])
        reg_write(nonzero_counters[i], 32'h0);
      nonzero_counters.delete();
      slot_errors_expected = 0;
      model.clear_counters();
    endtask

    task automatic clear_counters();
      for (int p = 0; p < 8; p++) begin
        reg_write(CELLS_IN + 12'(4 * p), 32'h0);
        reg_write(HEADER_ERRORS + 12'(4 * p), 32'h0);
        reg_write(CREDIT_VIOLATIONS + 12'(4 * p), 32'h0);
        reg_write(FRAME_ERRORS + 12'(4 * p), 32'h0);
        reg_write(CELLS_OUT + 12'(4 * p), 32'h0);
      end
      reg_write(SLOT_ERRORS, 32'h0);
      reg_write(SWITCH_ERRORS, 32'h0);
      slot_errors_expected = 0;
      model.clear_counters();
    endtask

    task automatic poll_status(int bit_index, bit value, int most, output bit reached, output logic [31:0] status);
      reached = 1'b0;
      for (int i = 0; i < most && !reached; i++) begin
        reg_read(STATUS, status);
        reached = status[bit_index] == value;
      end
    endtask

    // neighbors

    task automatic reset_bench_state();
      for (int p = 0; p < 8; p++) begin
        source_queue[p].delete();
        source_busy[p] = 1'b0;
        source_beat[p] = 0;
        source_last_beat[p] = 0;
        usable[p] = 0;
        usable_cap[p] = 16;
        source_run[p] = 1'b1;
        source_ignores_hold[p] = 1'b0;
        cut_percent[p] = 0;
        violate_percent[p] = 0;
        traffic[p] = TRAFFIC_NONE;
        traffic_output[p] = 0;
        traffic_gap[p] = 0;
        credits_seen[p] = 0;
        want_ingress_valid[p] = 1'b0;
        sink_beat[p] = 0;
        sink_start[p] = 0;
        neighbor_upstream[p] = 0;
        neighbor_held[p] = 0;
        sink_free[p].delete();
        sink_mode[p] = SINK_STOPPED;
        sink_manual[p] = 0;
        sink_check_credit[p] = 1'b1;
        sink_cuts[p] = 0;
      end
    endtask

    // power-on: both resets together
    task automatic power_on();
      judge_from = 32'hFFFF_FFFF;
      edge_watch = 1'b0;
      marker_on = 1'b0;
      core_in_reset = 1'b1;
      want_core_reset_n = 1'b0;
      want_apb_reset_n = 1'b0;
      -> pins_changed;
      core_reset_edge = $time;
      reset_bench_state();
      model.core_reset();
      hold_shadow = 1'b0;
      downstream_limit_shadow = 16;
      slot_errors_expected = 0;
      wait_cycles(20);
      want_core_reset_n = 1'b1;
      want_apb_reset_n = 1'b1;
      -> pins_changed;
      core_reset_edge = $time;
      core_in_reset = 1'b0;
      release_cycle = cycle;
      bench_rate = 1'b0;
      // the first marker comes 14 cycles after release, so that the outputs have been reset before they are judged
      marker_from = release_cycle + 14;
      marker_ref = marker_from - 7;
      marker_on = 1'b1;
      judge_from = marker_from;
      await_start = 1'b1;
      start_without_marker = 1'b0;
      start_marker_seen = 1'b0;
      start_check = "R10_no_credit_before_marker";
      wait_for_start(80, "power_on_start");
      edge_watch = 1'b1;
      last_edge = 0;
      for (int o = 0; o < 8; o++)
        sink_mode[o] = SINK_AUTO;
      wait_cycles(24);
    endtask

    task automatic wait_for_start(int timeout, string check);
      int waited;
      bit full;
      waited = 0;
      full = 1'b0;
      while (!full && waited < timeout) begin
        next_cycle();
        waited++;
        full = 1'b1;
        for (int p = 0; p < 8; p++)
          if (model.upstream[p] < model.limit[p])
            full = 1'b0;
      end
      note(check, full, $sformatf("the element did not return its initial credits within %0d cycles: %0d %0d %0d %0d %0d %0d %0d %0d",
                                  timeout, model.upstream[0], model.upstream[1], model.upstream[2], model.upstream[3],
                                  model.upstream[4], model.upstream[5], model.upstream[6], model.upstream[7]));
    endtask

    // fabric rate switch: hold everywhere, sources and sinks stopped, drained, command, new rate, hold cleared
    int switch_count = 0;
    real switch_worst_ns = 0.0;

    task automatic rate_switch(bit target, string check);
      logic [31:0] status;
      bit reached;
      time command_end;
      real bound_ns;
      logic [31:0] read_data;
      logic error;
      int waits;
      bit timed_out;
      sources_hold = 1'b1;
      sinks_hold = 1'b1;
      set_hold(1'b1);
      wait_cycles(2);
      declare("hold_starts_no_select");
      hold_guard = 1'b1;
      wait_sources_done(40);
      poll_status(STATUS_DRAINED, 1'b1, 80, reached, status);
      note(check, reached, $sformatf("the element never reported drained, STATUS %08h", status));
      declare("no_credit_pulse_after_drained");
      switch_guard = 1'b1;
      edge_any_source = 1'b1;
      apb_transfer(1'b1, SWITCH, 32'(target), 4'hF, read_data, error, waits, timed_out);
      note(check, !timed_out && error === 1'b0, $sformatf("switch command to rate %0d refused", target));
      command_end = apb_end_time;
      bench_rate = target;
      reached = 1'b0;
      for (int i = 0; i < 40 && !reached; i++) begin
        reg_read(STATUS, status);
        reached = status[STATUS_RATE] == target && status[STATUS_PENDING] == 1'b0;
      end
      note(check, reached, $sformatf("the element did not reach rate %0d, STATUS %08h", target, status));
      if (!reached)
        bench_rate = status[STATUS_RATE];
      switch_guard = 1'b0;
      hold_guard = 1'b0;
      bound_ns = real'(apb_end_time - command_end) / 1000.0;
      switch_count++;
      if (bound_ns > switch_worst_ns)
        switch_worst_ns = bound_ns;
      $display("rate switch %0d to %s: new rate reported %.1f ns after the command ended (%.1f slow-clock cycles)",
               switch_count, target ? "reduced" : "full", bound_ns, bound_ns / 1.3333);
      wait_cycles(4);
      edge_any_source = 1'b0;
      last_edge = 0;
      // a marker must reach the element while it is drained, before hold clears
      wait_cycles(10);
      set_hold(1'b0);
      sources_hold = 1'b0;
      sinks_hold = 1'b0;
    endtask

    // lone core reset of the element, with the neighbors following the integration sequence
    bit cross_release_cell = 1'b0;
    bit reset_during_access = 1'b0;
    int reset_access_delay = 0;

    task automatic core_reset_alone(int reset_cycles, int marker_offset, bit no_marker, string check);
      time launch;
      send_t item;
      logic [31:0] read_data;
      logic error;
      int waits;
      bit timed_out;
      // assert in mid-traffic; the neighbors are held by software
      if (reset_during_access) begin
        // an access already waiting for the core when the reset comes must still end
        launch = $time;
        fork
          apb_transfer(1'b0, ID, 32'h0, 4'h0, read_data, error, waits, timed_out);
          begin
            wait (apb_started_at >= launch);
            #(reset_access_delay);
            want_core_reset_n = 1'b0;
            -> pins_changed;
          end
        join
        note("apb_waiting_when_core_reset", !timed_out && (error === 1'b1 || read_data == ID_VALUE),
             $sformatf("read of ID waiting at the core reset: %08h, PSLVERR %b, %s", read_data, error,
                       timed_out ? "no PREADY" : "ended"));
      end
      // the reset falls where the neighbors act, so that the first rising clk_core edge comes within the cycle
      next_cycle();
      want_core_reset_n = 1'b0;
      -> pins_changed;
      core_reset_edge = $time;
      core_in_reset = 1'b1;
      reset_cycle = cycle;
      cut_allowed = 1'b1;
      model.core_reset();
      hold_shadow = 1'b0;
      downstream_limit_shadow = 16;
      slot_errors_expected = 0;
      sources_hold = 1'b1;
      sinks_hold = 1'b1;
      for (int p = 0; p < 8; p++)
        source_queue[p].delete();
      // no port accepts a transfer while the logic behind it is in reset
      item = plain(unicast_cell(5, 0, 2, 1'b0));
      item.ignored = 1'b1;
      item.not_before = cycle + 10;
      source_queue[5].push_back(item);
      // every access while the core is in reset answers at once with PSLVERR
      apb_transfer(1'b0, STATUS, 32'h0, 4'h0, read_data, error, waits, timed_out);
      note("apb_in_core_reset", !timed_out && error === 1'b1 && waits == 0,
           $sformatf("read in core reset: PSLVERR %b after %0d wait states", error, waits));
      apb_transfer(1'b1, CONTROL, 32'h0000_0012, 4'hF, read_data, error, waits, timed_out);
      note("apb_in_core_reset", !timed_out && error === 1'b1 && waits == 0,
           $sformatf("write in core reset: PSLVERR %b after %0d wait states", error, waits));
      while (cycle < reset_cycle + reset_cycles)
        next_cycle();
      // a cell that runs across the release must be ignored, the port is not armed yet
      if (cross_release_cell) begin
        item = plain(unicast_cell(3, 0, 1, 1'b0));
        item.ignored = 1'b1;
        source_queue[3].push_back(item);
        wait_cycles(3);
      end
      // release, with the first marker placed marker_offset cycles later
      release_cycle = cycle;
      if (no_marker)
        marker_on = 1'b0;
      else begin
        marker_from = release_cycle + marker_offset;
        marker_ref = marker_from - 7;
        marker_on = 1'b1;
      end
      start_without_marker = no_marker;
      start_marker_seen = 1'b0;
      await_start = 1'b1;
      want_core_reset_n = 1'b1;
      -> pins_changed;
      core_reset_edge = $time;
      core_in_reset = 1'b0;
    endtask

    // after the release: initial credits, resynchronization of the neighbors fed by the element, hold cleared
    task automatic finish_lone_reset(string check, bit started = 1'b0);
      logic [31:0] data;
      if (!started)
        wait_for_start(120, check);
      // the element's own inputs are resynchronized too; their upstream neighbors saturate at 16
      for (int p = 0; p < 8; p++)
        model.upstream[p] = 0;
      reg_write(RESYNC, 32'h0000_00FF);
      for (int o = 0; o < 8; o++) begin
        neighbor_upstream[o] = 0;
        if (sink_mode[o] != SINK_MANUAL)
          sink_mode[o] = SINK_AUTO;
      end
      sinks_hold = 1'b0;
      wait_cycles(40);
      for (int p = 0; p < 8; p++) begin
        reg_read(CREDIT_STATE + 12'(4 * p), data);
        note(check, int'(data[4:0]) + int'(data[12:8]) == model.limit[p],
             $sformatf("CREDIT_STATE[%0d] is %08h after the lone reset, limit %0d", p, data, model.limit[p]));
      end
      cut_allowed = 1'b0;
    endtask

    // tests

    task automatic run_workload();
      time window_start;
      time window_end;
      real gbps;
      real mixed_gbps;
      power_on();
      set_control(1, 1'b0, 1'b0);
      scoreboard_check = "workload_data_order_counts";
      sink_delay_min = 2;
      sink_delay_max = 4;

      // random destinations, ranges and priorities on every input at full rate
      multicast_percent = 40;
      high_percent = 25;
      error_percent = 0;
      for (int p = 0; p < 8; p++) begin
        traffic[p] = TRAFFIC_UNIFORM;
        traffic_gap[p] = 0;
      end
      wait_cycles(300);
      window_beats = 0;
      window_cycles = 0;
      window_on = 1'b1;
      for (int i = 0; i < 3; i++) begin
        for (int p = 0; p < 8; p++) begin
          logic [31:0] data;
          reg_read(CREDIT_STATE + 12'(4 * p), data);
          note("credit_state_within_limit", int'(data[4:0]) + int'(data[12:8]) <= 16,
               $sformatf("CREDIT_STATE[%0d] is %08h under load: held %0d and upstream %0d exceed the limit 16", p, data,
                         data[4:0], data[12:8]));
        end
      end
      window_on = 1'b0;
      mixed_gbps = real'(window_beats) * 64.0 / (real'(window_cycles) * real'(2 * fast_half_ps) / 1000.0);

      stop_traffic();
      wait_idle(4000, "workload_data_order_counts");

      // the inputs start together and each sends its next cell to the next output, so that in every cell time
      // the eight inputs address eight different outputs; the multicast cells have ranges inside one output's
      // subtree at this stage, as in the later stages of the fabric
      multicast_percent = 30;
      void'($value$plusargs("sweep_multicast=%d", multicast_percent));
      for (int p = 0; p < 8; p++) begin
        traffic[p] = TRAFFIC_SWEEP;
        traffic_output[p] = p;
      end
      wait_cycles(400);
      window_start = $time;
      window_beats = 0;
      window_cycles = 0;
      window_on = 1'b1;
      wait_cycles(2000);
      window_on = 1'b0;
      window_end = $time;
      stop_traffic();
      wait_idle(8000, "workload_data_order_counts");
      settle_credits(100, "workload_data_order_counts");
      check_credit_state("workload_data_order_counts");
      check_counters("workload_data_order_counts");
      gbps = real'(window_beats) * 64.0 / (real'(window_end - window_start) / 1000.0);
      $display("egress with random destinations and ranges: %.2f Gb/s", mixed_gbps);
      $display("FIGURE window_start_ns %0d", window_start / 1000);
      $display("FIGURE window_end_ns %0d", window_end / 1000);
      $display("FIGURE egress_gbps %.2f", gbps);
      note("workload_throughput", gbps >= 512.0,
           $sformatf("%.2f Gb/s at the egress pins over %0d cycles, 512 needed", gbps, window_cycles));
    endtask

    // every input, output and arrival phase, one cell per output at a time
    task automatic latency_sweep(string check, inout int worst);
      int unsigned base;
      int waited;
      for (int shift = 0; shift < 8; shift++) begin
        for (int phase = 0; phase < 8; phase++) begin
          base = next_phase_zero(cycle + 4);
          for (int p = 0; p < 8; p++)
            send_at(p, unicast_cell(p, model.stage, (p + shift) % 8, random_below(2) == 1),
                    base + 32'((phase + 3 * p) % 8));
          waited = 0;
          while ((!sources_idle() || model.owed_copies() != 0) && waited < 200) begin
            next_cycle();
            waited++;
          end
          note(check, waited < 200, $sformatf("round %0d.%0d not delivered", shift, phase));
          wait_cycles(4);
        end
      end
      // one range over every output at a time, from every input at every arrival phase
      for (int p = 0; p < 8; p++) begin
        for (int phase = 0; phase < 8; phase++) begin
          base = next_phase_zero(cycle + 4);
          send_at(p, range_cell(p, model.stage, 0, 7, random_below(2) == 1, 2'b00), base + 32'(phase));
          waited = 0;
          while ((!sources_idle() || model.owed_copies() != 0) && waited < 200) begin
            next_cycle();
            waited++;
          end
          note(check, waited < 200, $sformatf("range copy from input %0d at phase %0d not delivered", p, phase));
          wait_cycles(4);
        end
      end
      foreach (records[i]) begin
        if (records[i].latency > worst)
          worst = records[i].latency;
        note(check, records[i].latency <= LATENCY_LIMIT,
             $sformatf("input %0d to output %0d took %0d cycles at %s rate", records[i].input_port, records[i].output_port,
                       records[i].latency, bench_rate ? "reduced" : "full"));
      end
      records.delete();
    endtask

    task automatic run_latency();
      int worst;
      power_on();
      set_control(0, 1'b0, 1'b0);
      scoreboard_check = "latency_data_order";
      worst = 0;
      recording = 1'b1;
      latency_sweep("R1_latency_every_input_output_phase", worst);
      recording = 1'b0;
      rate_switch(1'b1, "latency_rate_switch");
      recording = 1'b1;
      latency_sweep("R1_latency_every_input_output_phase", worst);
      recording = 1'b0;
      wait_idle(400, "latency_data_order");
      check_counters("latency_data_order");
      $display("FIGURE latency_cycles %0d", worst);
    endtask

    task automatic run_multicast();
      int p;
      power_on();
      scoreboard_check = "multicast_every_stage_copies_and_check";
      sink_delay_min = 2;
      sink_delay_max = 8;
      for (int stage = 0; stage < 4; stage++) begin
        set_control(stage, 1'b0, 1'b0);
        p = 0;
        for (int first = 0; first < 8; first++) begin
          for (int last = first; last < 8; last++) begin
            send(p, range_cell(p, stage, first, last, random_below(2) == 1, 2'(random_below(4))));
            p = (p + 1) % 8;
          end
        end
        for (int o = 0; o < 8; o++) begin
          send(p, unicast_cell(p, stage, o, random_below(2) == 1));
          p = (p + 1) % 8;
        end
        wait_idle(4000, "multicast_every_stage_copies_and_check");
      end
      settle_credits(100, "multicast_every_stage_copies_and_check");
      check_counters("multicast_every_stage_copies_and_check");
    endtask

    int unsigned pair_serial [24];

    // serial of the second cell of pair k: input k % 4 + 4 sends one cell per pair, from serial 0 of this test part
    int unsigned pair_base [8];

    function automatic int unsigned next_serial_of(int k);
      return pair_base[k % 4 + 4] + 32'(k / 4);
    endfunction

    // every output blocked, queues preloaded with the given counts of both priorities, then single distribution
    // cells, each of which must join the output with the fewest queued pointers, the lowest index on a tie
    task automatic least_occupied_round(int load [8], int cells);
      int count [8];
      int expected [$];
      int next_input;
      set_control(0, 1'b0, 1'b0);
      for (int o = 0; o < 8; o++)
        sink_mode[o] = SINK_STOPPED;
      for (int i = 0; i < 128; i++)
        send(i % 8, unicast_cell(i % 8, 0, i / 16, 1'b0));
      wait_idle(800, "distribution_cells_once_unchanged");
      next_input = 0;
      for (int o = 0; o < 8; o++) begin
        count[o] = load[o];
        for (int i = 0; i < load[o]; i++) begin
          send(next_input, unicast_cell(next_input, 0, o, i % 2 == 1));
          next_input = (next_input + 1) % 8;
        end
      end
      wait_cycles(200);
      set_control(0, 1'b1, 1'b0);
      for (int p = 0; p < 8; p++)
        pair_base[p] = next_sequence[p];
      for (int k = 0; k < cells; k++) begin
        int best;
        best = 0;
        for (int o = 1; o < 8; o++)
          if (count[o] < count[best])
            best = o;
        count[best]++;
        expected.push_back(best);
      end
      // the cells come from every input in turn, so that no input runs out of credits while the outputs are blocked
      for (int k = 0; k < cells; k++) begin
        send(k % 8, unicast_cell(k % 8, 0, random_below(8), k % 3 == 0));
        wait_cycles(24);
      end
      wait_cycles(40);
      recording = 1'b1;
      for (int o = 0; o < 8; o++)
        sink_mode[o] = SINK_AUTO;
      wait_idle(1200, "distribution_cells_once_unchanged");
      recording = 1'b0;
      foreach (records[i]) begin
        int k;
        if (records[i].serial < pair_base[records[i].input_port])
          continue;
        k = 8 * int'(records[i].serial - pair_base[records[i].input_port]) + records[i].input_port;
        note("distribution_least_occupied_output", k < cells && records[i].output_port == expected[k],
             $sformatf("cell %0d among unequal queues went to output %0d, expected %0d", k, records[i].output_port,
                       k < cells ? expected[k] : -1));
      end
      records.delete();
    endtask

    // output 7 leaves its only queued cell in the cycle in which input 7 stages a distribution cell, which joins
    // output 0 on a tie, and input 6 stages the next cycle. Output 0 then holds two descriptors more than output 7,
    // so the cell of input 6 must join output 7, whose count is now the lowest
    task automatic select_beside_staging();
      int load [8] = '{1, 4, 4, 4, 4, 4, 4, 1};
      int next_input;
      int unsigned base;
      int unsigned serial [2];
      int got [2];
      set_control(0, 1'b0, 1'b0);
      set_downstream_limit(0);
      wait_cycles(8);
      next_input = 0;
      for (int o = 0; o < 8; o++)
        for (int i = 0; i < load[o]; i++) begin
          send(next_input, unicast_cell(next_input, 0, o, 1'b0));
          next_input = (next_input + 1) % 6;
        end
      wait_cycles(200);
      set_control(0, 1'b1, 1'b0);
      set_downstream_limit(16);
      sink_mode[7] = SINK_MANUAL;
      sink_manual[7] = 0;

      // beat 0 three cycles into a cell cycle has input 7 stage in the select cycle of output 7 and input 6 in the
      // cycle after it; the one credit of output 7 is counted just before that select
      base = next_phase_zero(cycle + 16) + 3;
      serial[0] = next_sequence[7];
      send_at(7, unicast_cell(7, 0, random_below(8), 1'b0), base);
      serial[1] = next_sequence[6];
      send_at(6, unicast_cell(6, 0, random_below(8), 1'b0), base);
      while (cycle < base + 1)
        next_cycle();
      sink_manual[7] = 1;
      wait_cycles(60);
      recording = 1'b1;
      sink_mode[7] = SINK_AUTO;
      resync_sinks();
      wait_idle(1500, "distribution_cells_once_unchanged");
      recording = 1'b0;
      got[0] = -1;
      got[1] = -1;
      foreach (records[i]) begin
        if (records[i].input_port == 7 && records[i].serial == serial[0])
          got[0] = records[i].output_port;
        if (records[i].input_port == 6 && records[i].serial == serial[1])
          got[1] = records[i].output_port;
      end
      note("distribution_count_after_select", got[0] == 0 && got[1] == 7,
           $sformatf("the cells of inputs 7 and 6 staged beside a select of output 7 went to outputs %0d and %0d, expected 0 and 7",
                     got[0], got[1]));
      records.delete();
    endtask

    task automatic run_distribution();
      int unsigned first_serial;
      int unsigned base;
      int per_output [8];
      int waited;
      power_on();
      set_control(0, 1'b1, 1'b0);
      scoreboard_check = "distribution_cells_once_unchanged";

      // one cell at a time always finds every queue empty, and ties go to output 0
      recording = 1'b1;
      for (int p = 0; p < 8; p++) begin
        send(p, unicast_cell(p, 0, random_below(8), random_below(2) == 1));
        wait_idle(200, "distribution_cells_once_unchanged");
      end
      foreach (records[i])
        note("distribution_tie_to_lowest_output", records[i].output_port == 0,
             $sformatf("a lone cell from input %0d left on output %0d", records[i].input_port, records[i].output_port));
      records.delete();

      // aligned arrivals on every input, at every phase
      for (int phase = 0; phase < 8; phase++) begin
        base = next_phase_zero(cycle + 4) + 32'(phase);
        for (int p = 0; p < 8; p++)
          send_at(p, unicast_cell(p, 0, random_below(8), random_below(2) == 1), base);
        waited = 0;
        while ((!sources_idle() || model.owed_copies() != 0) && waited < 200) begin
          next_cycle();
          waited++;
        end
        wait_cycles(4);
        for (int o = 0; o < 8; o++)
          per_output[o] = 0;
        foreach (records[i]) begin
          per_output[records[i].output_port]++;
          note("R5_distribution_aligned_spread", records[i].latency <= LATENCY_LIMIT,
               $sformatf("phase %0d: input %0d to output %0d took %0d cycles", phase, records[i].input_port,
                         records[i].output_port, records[i].latency));
        end
        note("R5_distribution_aligned_spread", records.size() == 8,
             $sformatf("phase %0d: %0d of 8 aligned cells delivered", phase, records.size()));
        for (int o = 0; o < 8; o++)
          note("R5_distribution_aligned_spread", per_output[o] <= 2,
               $sformatf("phase %0d: %0d of the 8 aligned cells went to output %0d", phase, per_output[o], o));
        records.delete();
      end
      recording = 1'b0;

      // queue counts after heavy traffic, then a choice among unequal counts of both priorities
      set_control(0, 1'b0, 1'b0);
      multicast_percent = 30;
      high_percent = 50;
      error_percent = 0;
      for (int p = 0; p < 8; p++) begin
        traffic[p] = TRAFFIC_UNIFORM;
        traffic_gap[p] = 0;
      end
      wait_cycles(600);
      stop_traffic();
      wait_idle(3000, "distribution_cells_once_unchanged");
      least_occupied_round('{3, 1, 4, 1, 5, 0, 2, 6}, 16);
      least_occupied_round('{7, 0, 5, 2, 6, 1, 4, 3}, 40);
      least_occupied_round('{0, 6, 1, 7, 2, 5, 3, 4}, 40);

      // with every output out of downstream credits nothing leaves, so each cell must join the output with the
      // fewest queued pointers of either priority, the lowest index on a tie: cell k goes to output k mod 8
      set_control(0, 1'b0, 1'b0);
      for (int o = 0; o < 8; o++)
        sink_mode[o] = SINK_STOPPED;
      for (int i = 0; i < 128; i++)
        send(i % 8, unicast_cell(i % 8, 0, i / 16, 1'b0));
      wait_idle(800, "distribution_cells_once_unchanged");
      set_control(0, 1'b1, 1'b0);
      for (int p = 0; p < 8; p++)
        pair_base[p] = next_sequence[p];
      // pairs from inputs p and p + 4, which share their staging phases, at every distance of 0 to 7 cycles;
      // pair k must take outputs 2k and 2k + 1 (mod 8) in some order, whether staged together or apart
      for (int k = 0; k < 24; k++) begin
        base = next_phase_zero(cycle + 4) + 32'(k % 3);
        pair_serial[k] = next_sequence[k % 4];
        send_at(k % 4, unicast_cell(k % 4, 0, random_below(8), random_below(2) == 1), base);
        send_at(k % 4 + 4, unicast_cell(k % 4 + 4, 0, random_below(8), random_below(2) == 1), base + 32'(k % 8));
        wait_cycles(40);
      end
      wait_cycles(40);
      recording = 1'b1;
      for (int o = 0; o < 8; o++)
        sink_mode[o] = SINK_AUTO;
      wait_idle(800, "distribution_cells_once_unchanged");
      recording = 1'b0;
      for (int k = 0; k < 24; k++) begin
        int low_input;
        int got [2];
        got[0] = -1;
        got[1] = -1;
        low_input = k % 4;
        foreach (records[i]) begin
          if (records[i].input_port == low_input && records[i].serial == pair_serial[k])
            got[0] = records[i].output_port;
          if (records[i].input_port == low_input + 4 && records[i].serial == next_serial_of(k))
            got[1] = records[i].output_port;
        end
        note("distribution_least_occupied_output",
             (got[0] == (2 * k) % 8 && got[1] == (2 * k + 1) % 8) || (got[1] == (2 * k) % 8 && got[0] == (2 * k + 1) % 8),
             $sformatf("pair %0d (inputs %0d and %0d, %0d cycles apart) went to outputs %0d and %0d, expected %0d and %0d",
                       k, low_input, low_input + 4, k % 8, got[0], got[1], (2 * k) % 8, (2 * k + 1) % 8));
      end
      records.delete();

      select_beside_staging();

      // sustained traffic with wide ranges, some of them faulty
      multicast_percent = 40;
      high_percent = 30;
      error_percent = 10;
      wide_ranges = 1'b1;
      for (int p = 0; p < 8; p++) begin
        traffic[p] = TRAFFIC_UNIFORM;
        traffic_gap[p] = random_below(3);
      end
      wait_cycles(1200);
      stop_traffic();
      wait_idle(3000, "distribution_cells_once_unchanged");
      settle_credits(100, "distribution_cells_once_unchanged");
      check_counters("distribution_cells_once_unchanged");
    endtask

    task automatic run_priority();
      int first_low;
      int last_high;
      int unsigned low_serial;
      int unsigned high_serial;
      power_on();
      set_control(0, 1'b0, 1'b0);
      scoreboard_check = "priority_data_order";

      // strict priority: output 3 has used its downstream credits, six low then six high cells wait
      sink_mode[3] = SINK_STOPPED;
      for (int i = 0; i < 16; i++)
        send(i % 8, unicast_cell(i % 8, 0, 3, 1'b0));
      wait_idle(400, "priority_data_order");
      for (int i = 0; i < 6; i++)
        send(i / 2, unicast_cell(i / 2, 0, 3, 1'b0));
      wait_cycles(40);
      for (int i = 0; i < 6; i++)
        send(4 + i / 2, unicast_cell(4 + i / 2, 0, 3, 1'b1));
      wait_cycles(60);
      recording = 1'b1;
      sink_mode[3] = SINK_AUTO;
      wait_idle(600, "priority_data_order");
      recording = 1'b0;
      first_low = 1000;
      last_high = -1;
      foreach (records[i]) begin
        if (records[i].high)
          last_high = i;
        else if (first_low == 1000)
          first_low = i;
      end
      note("priority_high_first", records.size() == 12 && last_high < first_low,
           $sformatf("%0d cells after the credits returned, last high one %0d, first low one %0d", records.size(),
                     last_high, first_low));
      records.delete();

      // protocol model finding: a high cell of input 1 passes its earlier low multicast on output 1
      sink_mode[1] = SINK_STOPPED;
      for (int i = 0; i < 16; i++)
        send(i % 8, unicast_cell(i % 8, 0, 1, 1'b0));
      wait_idle(400, "priority_data_order");
      scoreboard_check = "order_per_input_output_priority";
      low_serial = next_sequence[1];
      send(1, range_cell(1, 0, 0, 1, 1'b0, 2'b00));
      high_serial = next_sequence[1];
      send(1, unicast_cell(1, 0, 1, 1'b1));
      wait_cycles(60);
      recording = 1'b1;
      sink_mode[1] = SINK_AUTO;
      wait_idle(400, "order_per_input_output_priority");
      recording = 1'b0;
      first_low = -1;
      last_high = -1;
      foreach (records[i]) begin
        if (records[i].output_port == 1 && records[i].serial == low_serial)
          first_low = i;
        if (records[i].output_port == 1 && records[i].serial == high_serial)
          last_high = i;
      end
      note("order_per_input_output_priority", last_high >= 0 && first_low > last_high,
           $sformatf("on output 1 the high cell of input 1 left at position %0d, its earlier low multicast at %0d", last_high,
                     first_low));
      records.delete();
      scoreboard_check = "priority_data_order";

      // downstream credit counter saturates at DOWNSTREAM_LIMIT
      sink_mode[5] = SINK_MANUAL;
      sink_manual[5] = 0;
      for (int i = 0; i < 16; i++)
        send(i % 8, unicast_cell(i % 8, 0, 5, 1'b0));
      wait_idle(400, "priority_data_order");
      set_downstream_limit(4);
      sink_manual[5] = 10;
      wait_cycles(20);
      delivered[5] = 0;
      for (int i = 0; i < 8; i++)
        send(i, unicast_cell(i, 0, 5, 1'b0));
      wait_cycles(160);
      note("R6_downstream_credit_saturates", delivered[5] == 4,
           $sformatf("%0d cells left output 5 on 10 credits with DOWNSTREAM_LIMIT 4", delivered[5]));
      sink_manual[5] = 1;
      wait_cycles(60);
      note("R6_downstream_credit_saturates", delivered[5] == 5,
           $sformatf("%0d cells left output 5 after one more credit", delivered[5]));
      set_downstream_limit(16);
      sink_manual[5] = 3;
      wait_idle(300, "R6_downstream_credit_saturates");
      note("R6_downstream_credit_saturates", delivered[5] == 8,
           $sformatf("%0d cells left output 5 after three more credits", delivered[5]));
      // the neighbors resynchronize their counts with the element
      sink_mode[5] = SINK_AUTO;
      resync_sinks();

      // DOWNSTREAM_LIMIT 0 holds every output
      set_downstream_limit(0);
      resync_sinks();
      delivered[2] = 0;
      for (int i = 0; i < 4; i++)
        send(i, unicast_cell(i, 0, 2, 1'b0));
      wait_cycles(120);
      note("R6_downstream_credit_saturates", delivered[2] == 0,
           $sformatf("%0d cells left output 2 with DOWNSTREAM_LIMIT 0", delivered[2]));
      set_downstream_limit(16);
      resync_sinks();
      wait_idle(300, "R6_downstream_credit_saturates");
      note("R6_downstream_credit_saturates", delivered[2] == 4,
           $sformatf("%0d cells left output 2 after DOWNSTREAM_LIMIT went back to 16", delivered[2]));

      // random backpressure on every output
      multicast_percent = 30;
      high_percent = 40;
      error_percent = 0;
      sink_delay_min = 4;
      sink_delay_max = 60;
      for (int p = 0; p < 8; p++) begin
        traffic[p] = TRAFFIC_UNIFORM;
        traffic_gap[p] = random_below(4);
      end
      for (int round = 0; round < 12; round++) begin
        for (int o = 0; o < 8; o++)
          sink_mode[o] = random_below(3) == 0 ? SINK_STOPPED : SINK_AUTO;
        wait_cycles(150);
      end
      for (int o = 0; o < 8; o++)
        sink_mode[o] = SINK_AUTO;
      stop_traffic();
      wait_idle(4000, "priority_data_order");
      settle_credits(100, "priority_data_order");
      check_credit_state("priority_data_order");
      check_counters("priority_data_order");
    endtask

    task automatic run_hotspot();
      int unsigned late;
      int unsigned burst_start;
      int unsigned burst_end [8];
      int late_cells [8];
      int unsigned multicast_sequence;
      int multicast_copies;
      int unsigned release_at;
      int unsigned unicast_sequence;
      bit order_seen;
      power_on();
      set_control(0, 1'b0, 1'b0);
      scoreboard_check = "R2_R3_order_per_input_output";

      // R2: ports 1 to 7 burst to output 0, then ports 1 to 4 send at full rate, port p alternating between outputs
      // 2p - 1 and 2p (mod 8), so that once the burst has drained no two inputs meet at an output
      for (int p = 1; p < 8; p++) begin
        for (int i = 0; i < 6; i++)
          send(p, unicast_cell(p, 0, 0, 1'b0));
        burst_end[p] = next_sequence[p];
      end
      for (int p = 1; p < 5; p++) begin
        traffic[p] = TRAFFIC_PAIR;
        traffic_output[p] = 2 * p - 1;
        traffic_gap[p] = 0;
      end
      recording = 1'b1;
      burst_start = cycle;
      wait_cycles(1600);
      late = cycle - 400;
      stop_traffic();
      wait_idle(2000, "R2_R3_order_per_input_output");
      recording = 1'b0;
      for (int p = 0; p < 8; p++)
        late_cells[p] = 0;
      foreach (records[i]) begin
        if (records[i].output_port == 0 && records[i].serial < burst_end[records[i].input_port])
          note("R2_hot_spot_no_starvation", records[i].cycle < burst_start + 800,
               $sformatf("a burst cell of input %0d left output 0 %0d cycles after the burst started", records[i].input_port,
                         records[i].cycle - burst_start));
        if (records[i].sent >= late && records[i].sent < late + 300) begin
          late_cells[records[i].input_port]++;
          note("R2_hot_spot_latency_recovers", records[i].latency <= LATENCY_LIMIT,
               $sformatf("input %0d to output %0d took %0d cycles, %0d cycles after the burst started",
                         records[i].input_port, records[i].output_port, records[i].latency, records[i].sent - burst_start));
        end
      end
      for (int p = 1; p < 5; p++)
        note("R2_hot_spot_no_starvation", late_cells[p] >= 30,
             $sformatf("input %0d delivered %0d cells sent in 300 cycles at full rate", p, late_cells[p]));
      records.delete();

      // R3: a multicast waits for a full queue 3, a later unicast from the same input to output 5 must not pass it
      sink_mode[3] = SINK_STOPPED;
      for (int p = 1; p < 7; p++)
        for (int i = 0; i < 10; i++)
          send(p, unicast_cell(p, 0, 3, 1'b0));
      wait_cycles(300);
      multicast_sequence = next_sequence[0];
      send(0, range_cell(0, 0, 3, 5, 1'b0, 2'b00));
      unicast_sequence = next_sequence[0];
      send(0, unicast_cell(0, 0, 5, 1'b0));
      send(0, unicast_cell(0, 0, 4, 1'b0));
      recording = 1'b1;
      wait_cycles(120);
      order_seen = 1'b1;
      foreach (records[i])
        if (records[i].input_port == 0)
          order_seen = 1'b0;
      note("R3_blocked_multicast_not_overtaken", order_seen,
           "a cell of input 0 left while its multicast head was blocked by the full queue of output 3");
      sink_mode[3] = SINK_AUTO;
      wait_idle(2000, "R2_R3_order_per_input_output");
      recording = 1'b0;
      multicast_copies = 0;
      order_seen = 1'b0;
      foreach (records[i]) begin
        if (records[i].input_port == 0 && records[i].output_port == 5) begin
          if (records[i].serial == multicast_sequence)
            multicast_copies++;
          if (records[i].serial == unicast_sequence)
            order_seen = multicast_copies == 1;
        end
      end
      note("R3_blocked_multicast_not_overtaken", order_seen,
           "on output 5 the unicast of input 0 did not follow the copy of its earlier multicast");
      records.delete();

      // review row S5: a multicast head needs two full queues while the other inputs keep them full,
      // from the lowest and from the highest input
      two_full_queues(0);
      two_full_queues(7);

      // the reservation passes to the next waiting input in index order: three inputs with uneven gaps wait for one
      // full queue, and once the queue's first 40 entries (the largest depth) have left, their cells leave in turn
      // (the gaps between the inputs cover every step of the pass, 1 to 7)
      token_order('{0, 3, 5}, 2);
      token_order('{1, 2, 6}, 4);
      token_order('{0, 5, 6}, 1);
      token_order('{0, 6, 7}, 3);
      token_order('{2, 3, -1}, 7);

      // every queue full, then four descriptor fifos full behind it: output o is blocked, four inputs queue 10 cells
      // each for it (40, the largest queue depth), then the other four inputs 16 cells each
      for (int blocked = 0; blocked < 8; blocked++) begin
        sink_mode[blocked] = SINK_STOPPED;
        for (int i = 0; i < 16; i++)
          send(i % 8, unicast_cell(i % 8, 0, blocked, 1'b0));
        wait_idle(400, "R2_R3_order_per_input_output");
        for (int i = 0; i < 40; i++)
          send((blocked + 2 * (i % 4)) % 8, unicast_cell((blocked + 2 * (i % 4)) % 8, 0, blocked, random_below(2) == 1));
        wait_cycles(100);
        for (int p = 0; p < 4; p++)
          for (int i = 0; i < 16; i++)
            send((blocked + 2 * p + 1) % 8, unicast_cell((blocked + 2 * p + 1) % 8, 0, blocked, random_below(2) == 1));
        wait_cycles(150);
        sink_mode[blocked] = SINK_AUTO;
        wait_idle(3000, "R2_R3_order_per_input_output");
      end
      settle_credits(100, "R2_R3_order_per_input_output");
      check_counters("R2_R3_order_per_input_output");
    endtask

    task automatic token_order(int inputs [3], int blocked);
      int remaining [8];
      int last_seen [8];
      int previous;
      int position;
      sink_mode[blocked] = SINK_STOPPED;
      for (int i = 0; i < 16; i++)
        send(i % 8, unicast_cell(i % 8, 0, blocked, 1'b0));
      wait_idle(400, "R2_R3_order_per_input_output");
      for (int p = 0; p < 8; p++)
        remaining[p] = 0;
      for (int i = 0; i < 16; i++)
        foreach (inputs[j]) begin
          if (inputs[j] < 0)
            continue;
          send(inputs[j], unicast_cell(inputs[j], 0, blocked, 1'b0));
          remaining[inputs[j]]++;
        end
      wait_cycles(200);
      recording = 1'b1;
      sink_mode[blocked] = SINK_AUTO;
      wait_idle(1500, "R2_R3_order_per_input_output");
      recording = 1'b0;
      previous = -1;
      position = 0;
      for (int p = 0; p < 8; p++)
        last_seen[p] = -1;
      foreach (records[i]) begin
        int expected;
        if (records[i].output_port != blocked)
          continue;
        // an input that still has cells waiting is never passed over for more than two rounds of the others
        foreach (inputs[j])
          if (inputs[j] >= 0 && remaining[inputs[j]] > 0 && inputs[j] != records[i].input_port)
            note("reservation_round_robin", position - last_seen[inputs[j]] <= 6,
                 $sformatf("on blocked output %0d input %0d waited through %0d cells of the other inputs", blocked,
                           inputs[j], position - last_seen[inputs[j]]));
        last_seen[records[i].input_port] = position;
        if (position >= 40 && previous >= 0) begin
          expected = -1;
          for (int step = 1; step <= 8 && expected < 0; step++)
            if (remaining[(previous + step) % 8] > 0)
              expected = (previous + step) % 8;
          note("reservation_round_robin", records[i].input_port == expected,
               $sformatf("on blocked output %0d input %0d followed input %0d, expected input %0d", blocked,
                         records[i].input_port, previous, expected));
        end
        remaining[records[i].input_port]--;
        previous = records[i].input_port;
        position++;
      end
      records.delete();
    endtask

    task automatic two_full_queues(int source);
      int unsigned serial;
      int copies;
      int unsigned release_at;
      int filler;
      int contender;
      filler = (source + 1) % 8;
      sink_mode[5] = SINK_STOPPED;
      sink_mode[6] = SINK_STOPPED;
      for (int i = 0; i < 32; i++)
        send(filler, unicast_cell(filler, 0, 5 + i % 2, 1'b0));
      wait_cycles(400);
      contender = 0;
      for (int p = 0; p < 8; p++) begin
        if (p == source)
          continue;
        traffic_output[p] = contender % 2 == 0 ? 5 : 6;
        contender++;
        for (int i = 0; i < 15; i++)
          send(p, unicast_cell(p, 0, traffic_output[p], 1'b0));
      end
      wait_cycles(200);
      serial = next_sequence[source];
      send(source, range_cell(source, 0, 5, 6, 1'b0, 2'b00));
      wait_cycles(40);
      for (int p = 0; p < 8; p++) begin
        if (p == source)
          continue;
        traffic[p] = TRAFFIC_FIXED;
        traffic_gap[p] = 0;
      end
      recording = 1'b1;
      release_at = cycle;
      sink_mode[5] = SINK_AUTO;
      sink_mode[6] = SINK_AUTO;
      wait_cycles(1200);
      stop_traffic();
      copies = 0;
      foreach (records[i])
        if (records[i].input_port == source && records[i].serial == serial && records[i].cycle < release_at + 900)
          copies++;
      note("S5_multicast_two_full_queues_not_starved", copies == 2,
           $sformatf("%0d of 2 copies of the blocked multicast of input %0d left within 900 cycles of contended traffic",
                     copies, source));
      // the reservation passes round the waiting inputs, so every contender gets its share of the two outputs
      for (int p = 0; p < 8; p++) begin
        int cells;
        if (p == source)
          continue;
        cells = 0;
        foreach (records[i])
          if (records[i].input_port == p && records[i].cycle >= release_at + 300)
            cells++;
        note("S5_multicast_two_full_queues_not_starved", cells >= 15,
             $sformatf("input %0d sent only %0d cells to outputs 5 and 6 in 900 cycles of contended traffic", p, cells));
      end
      wait_idle(3000, "R2_R3_order_per_input_output");
      recording = 1'b0;
      records.delete();
    endtask

    task automatic run_headers();
      int fault_kind;
      power_on();
      set_control(1, 1'b0, 1'b0);

      // R4: straight-through traffic with faulty headers, credits conserved
      scoreboard_check = "R4_header_errors_credits_conserved";
      for (int round = 0; round < 96; round++) begin
        for (int p = 0; p < 8; p++) begin
          fault_kind = random_below(100) < 30 ? 1 + random_below(3) : 0;
          send(p, fault_kind != 0 ? faulty_cell(p, fault_kind, 1) : unicast_cell(p, 1, p, random_below(100) < 20));
        end
        if (round % 16 == 15)
          wait_cycles(100);
      end
      wait_idle(4000, "R4_header_errors_credits_conserved");
      settle_credits(100, "R4_header_errors_credits_conserved");
      check_credit_state("R4_header_errors_credits_conserved");
      check_counters("R4_header_errors_credits_conserved");

      // review row S1 under load: inputs 1, 4 and 6 cut some of their cells short
      scoreboard_check = "S1_cut_cells_under_load";
      multicast_percent = 30;
      high_percent = 30;
      error_percent = 10;
      wide_ranges = 1'b0;
      for (int p = 0; p < 8; p++) begin
        traffic[p] = TRAFFIC_UNIFORM;
        traffic_gap[p] = random_below(2);
      end
      cut_percent[1] = 15;
      cut_percent[4] = 15;
      cut_percent[6] = 30;
      wait_cycles(600);
      stop_traffic();
      wait_idle(3000, "S1_cut_cells_under_load");
      for (int p = 0; p < 8; p++)
        cut_percent[p] = 0;
      settle_credits(100, "S1_cut_cells_under_load");
      check_credit_state("S1_cut_cells_under_load");
      note("S1_cut_cells_under_load", model.frame_errors[1] > 0 && model.frame_errors[6] > 0, "no cell was cut");
      check_counters("S1_cut_cells_under_load");

      // every cut length at every arrival phase on every input, each cut cell followed by a whole one
      for (int phase = 0; phase < 8; phase++) begin
        for (int length = 1; length < 8; length++) begin
          int unsigned at;
          at = next_phase_zero(cycle + 4) + 32'(phase);
          for (int p = 0; p < 8; p++) begin
            send_t item;
            item = plain(unicast_cell(p, 1, random_below(8), random_below(2) == 1));
            item.cut = 4'(length);
            item.not_before = at;
            source_queue[p].push_back(item);
            send(p, unicast_cell(p, 1, random_below(8), random_below(2) == 1));
          end
          wait_sources_done(100);
        end
      end
      wait_idle(3000, "S1_cut_cells_under_load");
      settle_credits(100, "S1_cut_cells_under_load");
      check_credit_state("S1_cut_cells_under_load");
      check_counters("S1_cut_cells_under_load");

      // every input at once alternates cells cut after one to three beats with whole cells, so that ports use their
      // credits faster than slots can be handed out; every whole cell sent on a credit must still come out
      set_control(1, 1'b0, 1'b0);
      for (int p = 0; p < 8; p++) begin
        for (int i = 0; i < 24; i++) begin
          send_t item;
          item = plain(unicast_cell(p, 1, random_below(8), random_below(2) == 1));
          if (i % 6 != 5)
            item.cut = 4'(i < 12 ? 1 : random_between(1, 3));
          source_queue[p].push_back(item);
        end
      end
      wait_idle(3000, "S1_cut_cells_under_load");
      settle_credits(100, "S1_cut_cells_under_load");
      check_credit_state("S1_cut_cells_under_load");
      check_counters("S1_cut_cells_under_load");

      // the same with limits of 3, and some whole cells sent without waiting for a credit
      for (int p = 0; p < 8; p++) begin
        set_limit(p, 3);
        for (int i = 0; i < 16; i++)
          send(p, unicast_cell(p, 1, random_below(8), 1'b0));
      end
      wait_idle(3000, "S1_cut_cells_under_load");
      settle_credits(100, "S1_cut_cells_under_load");
      for (int p = 0; p < 8; p++) begin
        for (int i = 0; i < 24; i++) begin
          send_t item;
          item = plain(unicast_cell(p, 1, random_below(8), random_below(2) == 1));
          if (i % 4 != 3)
            item.cut = 4'(random_between(1, 2));
          else
            item.force_send = 1'b1;
          source_queue[p].push_back(item);
        end
      end
      wait_idle(3000, "S1_cut_cells_under_load");
      for (int p = 0; p < 8; p++)
        set_limit(p, 16);
      settle_credits(100, "S1_cut_cells_under_load");
      check_credit_state("S1_cut_cells_under_load");
      check_counters("S1_cut_cells_under_load");

      // review row S6: wide ranges in distribution mode are forwarded, other faults discarded
      set_control(1, 1'b1, 1'b0);
      scoreboard_check = "S6_distribution_wide_multicast_forwarded";
      for (int round = 0; round < 24; round++) begin
        for (int p = 0; p < 8; p++) begin
          case (random_below(4))
            0: send(p, faulty_cell(p, 3, 1));
            1: send(p, faulty_cell(p, 1 + random_below(2), 1));
            2: send(p, wide_cell(p, random_below(2) == 1));
            default: send(p, unicast_cell(p, 1, random_below(8), 1'b0));
          endcase
        end
        if (round % 8 == 7)
          wait_cycles(80);
      end
      wait_idle(3000, "S6_distribution_wide_multicast_forwarded");
      settle_credits(100, "S6_distribution_wide_multicast_forwarded");
      check_credit_state("S6_distribution_wide_multicast_forwarded");
      check_counters("S6_distribution_wide_multicast_forwarded");
    endtask

    // slots are granted from both ends of the free map. After power-on the inputs hold slots 0 to 3 and 124 to
    // 127, and cells sent one at a time take the lowest free slot: the slot taken after cell j is 4 + j, and cell j
    // (8 or more) lies in slot j - 4. Output 3 alone sends cells 8 to 47 and frees slots 4 to 43, so that inputs 1
    // and 2, asking together, get slot 4 from the bottom and slot 43 from the top, which input 7 held before. When
    // their next cells leave, the credits must go to inputs 1 and 2
    task automatic slots_from_both_ends(string check);
      int unsigned base;
      int unsigned delivered_before;
      int others;
      int waited;
      set_downstream_limit(0);
      wait_cycles(8);
      base = cycle + 8;
      others = 0;
      for (int j = 0; j < 120; j++) begin
        int out;
        if (j >= 8 && j < 48)
          out = 3;
        else begin
          out = others % 7;
          if (out >= 3)
            out++;
          others++;
        end
        send_at(j % 8, unicast_cell(j % 8, 0, out, 1'b0), base + 32'(4 * j));
      end
      wait_sources_done(700);
      wait_cycles(20);
      delivered_before = delivered[3];
      set_downstream_limit(16);
      neighbor_upstream[3] = 0;
      waited = 0;
      while (delivered[3] - delivered_before < 40 && waited < 800) begin
        next_cycle();
        waited++;
      end
      note(check, delivered[3] - delivered_before == 40,
           $sformatf("output 3 sent %0d of its 40 cells", delivered[3] - delivered_before));
      wait_cycles(20);
      base = cycle + 4;
      for (int p = 1; p < 3; p++) begin
        send_at(p, unicast_cell(p, 0, 3, 1'b0), base);
        send(p, unicast_cell(p, 0, 3, 1'b0));
      end
      // the other outputs are released once output 3 is idle, since their neighbors count their credits afresh
      waited = 0;
      while (delivered[3] - delivered_before < 44 && waited < 400) begin
        next_cycle();
        waited++;
      end
      wait_cycles(8);
      resync_sinks();
      wait_idle(1500, check);
      settle_credits(100, check);
      check_credit_state(check);
    endtask

    task automatic run_credits();
      logic [31:0] data;
      int delivered_before;
      power_on();
      set_control(0, 1'b0, 1'b0);
      scoreboard_check = "slots_from_both_ends";
      slots_from_both_ends("slots_from_both_ends");
      scoreboard_check = "R7_credit_limits_under_load";
      multicast_percent = 25;
      high_percent = 25;
      error_percent = 5;
      for (int p = 0; p < 8; p++) begin
        traffic[p] = TRAFFIC_UNIFORM;
        traffic_gap[p] = 0;
      end
      wait_cycles(200);

      // review row S2: lowering a limit keeps the cells sent on credits already given
      set_limit(2, 8);
      wait_cycles(300);
      set_limit(5, 4);
      set_limit(6, 0);
      wait_cycles(300);
      set_limit(5, 12);
      wait_cycles(300);
      stop_traffic();
      wait_idle(2000, "R7_credit_limits_under_load");
      settle_credits(100, "R7_credit_limits_under_load");
      check_credit_state("R7_credit_limits_under_load");
      note("S2_lowered_limit_accepts_given_credits", model.credit_violations[2] == 0 && model.credit_violations[5] == 0 &&
           model.credit_violations[6] == 0, "a cell sent on a credit was counted as a violation");
      check_counters("S2_lowered_limit_accepts_given_credits");
      set_limit(6, 16);
      settle_credits(100, "R7_credit_limits_under_load");

      // limits above 16 are refused and change nothing
      expect_slverr(1'b1, CREDIT_LIMIT + 12'(4 * 1), 32'd17, 4'hF, "R7_limit_17_pslverr");
      expect_slverr(1'b1, CREDIT_LIMIT + 12'(4 * 3), 32'd24, 4'hF, "R7_limit_17_pslverr");
      expect_slverr(1'b1, DOWNSTREAM_LIMIT, 32'd17, 4'hF, "R7_limit_17_pslverr");
      reg_expect(CREDIT_LIMIT + 12'(4 * 1), 32'd16, "R7_limit_17_pslverr");
      reg_expect(CREDIT_LIMIT + 12'(4 * 3), 32'd16, "R7_limit_17_pslverr");
      reg_expect(DOWNSTREAM_LIMIT, 32'd16, "R7_limit_17_pslverr");
      reg_expect(CREDIT_LIMIT + 12'(4 * 2), 32'd8, "R7_limit_17_pslverr");

      // credit violations under load: every input sometimes sends without a credit
      scoreboard_check = "credit_violations_under_load";
      for (int p = 0; p < 8; p++) begin
        traffic[p] = TRAFFIC_UNIFORM;
        traffic_gap[p] = random_below(2);
        violate_percent[p] = 5 + 3 * p;
      end
      wait_cycles(800);
      stop_traffic();
      for (int p = 0; p < 8; p++)
        violate_percent[p] = 0;
      wait_idle(3000, "credit_violations_under_load");
      settle_credits(100, "credit_violations_under_load");
      check_credit_state("credit_violations_under_load");
      for (int p = 0; p < 8; p++)
        note("credit_violations_under_load", model.credit_violations[p] > 0,
             $sformatf("input %0d sent no cell without a credit", p));
      check_counters("credit_violations_under_load");

      // credit violations: output 4 blocked, input 4 sends four cells more than its limit
      scoreboard_check = "credit_violations_counted";
      sink_mode[4] = SINK_STOPPED;
      for (int i = 0; i < 16; i++)
        send(4, unicast_cell(4, 0, 4, 1'b0));
      wait_idle(600, "credit_violations_counted");
      for (int i = 0; i < 20; i++) begin
        send_t item;
        item = plain(unicast_cell(4, 0, 4, 1'b0));
        item.force_send = 1'b1;
        source_queue[4].push_back(item);
      end
      wait_sources_done(400);
      wait_cycles(60);
      note("credit_violations_counted", model.credit_violations[4] == 4,
           $sformatf("the bench predicted %0d violations, 4 intended", model.credit_violations[4]));
      reg_read(CREDIT_STATE + 12'(4 * 4), data);
      note("credit_violations_counted", data[4:0] == 5'd16 && data[12:8] == 5'd0,
           $sformatf("CREDIT_STATE[4] is %08h with 16 cells held and no credit out", data));
      delivered_before = int'(delivered[4]);
      sink_mode[4] = SINK_AUTO;
      wait_idle(600, "credit_violations_counted");
      note("credit_violations_counted", int'(delivered[4]) - delivered_before == 16,
           $sformatf("%0d cells left output 4, 16 accepted", int'(delivered[4]) - delivered_before));
      settle_credits(100, "credit_violations_counted");
      check_counters("credit_violations_counted");

      slots_behind_cuts();
    endtask

    task automatic run_rate_switch();
      power_on();
      set_control(2, 1'b0, 1'b0);
      scoreboard_check = "R8_rate_switch_no_loss_duplicate_reorder";
      multicast_percent = 20;
      high_percent = 25;
      error_percent = 0;
      for (int p = 0; p < 8; p++) begin
        traffic[p] = TRAFFIC_UNIFORM;
        traffic_gap[p] = random_below(3);
      end
      for (int i = 1; i <= 20; i++) begin
        wait_cycles(150 + random_below(100));
        rate_switch(i % 2 == 1, "S3_rate_switch_sequence");
      end

      // protocol model finding: hold set while a burst of frees leaves credits owed, switch at the first drained
      for (int o = 0; o < 8; o++)
        sink_mode[o] = SINK_STOPPED;
      wait_cycles(120);
      fork
        set_hold(1'b1);
        begin
          wait_cycles(12);
          for (int o = 0; o < 8; o++)
            sink_mode[o] = SINK_AUTO;
        end
      join
      rate_switch(1'b1, "switch_after_burst_of_frees");
      stop_traffic();
      wait_idle(3000, "R8_rate_switch_no_loss_duplicate_reorder");
      settle_credits(100, "switch_after_burst_of_frees");
      check_credit_state("switch_after_burst_of_frees");
      start_mixed_traffic();
      wait_cycles(200);
      stop_traffic();
      wait_idle(3000, "R8_rate_switch_no_loss_duplicate_reorder");
      settle_credits(100, "R8_rate_switch_no_loss_duplicate_reorder");
      check_credit_state("R8_rate_switch_no_loss_duplicate_reorder");
      check_counters("R8_rate_switch_no_loss_duplicate_reorder");

      // a neighbor that returns credits while the command is taken: either drained is gone and the command is refused,
      // or the switch goes ahead and every credit seen while it is pending counts a switch error
      // the latest refused start and the earliest taken start without an error bound the time from the command's
      // arrival in the core to the end of switch_pending, which covers the switch itself
      for (int attempt = 0; attempt < 24; attempt++)
        switch_error_probe(bench_rate ? 1'b0 : 1'b1, 2000 * attempt);
      note("switch_error_counted", switch_errors_seen > 0,
           "no attempt counted a switch error, whatever the time of the credits");
      if (latest_refused >= 0 && earliest_quiet >= 0) begin
        $display("rate switch: pending for at most %.1f ns (%.1f slow-clock cycles), bounded by switch errors",
                 real'(earliest_quiet - latest_refused) / 1000.0, real'(earliest_quiet - latest_refused) / 1333.3);
        note("rate_switch_within_16_slow_cycles", earliest_quiet - latest_refused <= 16 * 1333,
             $sformatf("switch_pending lasted up to %0d ps", earliest_quiet - latest_refused));
      end
      else
        note("rate_switch_within_16_slow_cycles", 1'b0, "the probe did not bound the switch");
      set_control(2, 1'b0, 1'b0);
      start_mixed_traffic();
      wait_cycles(200);
      stop_traffic();
      wait_idle(3000, "R8_rate_switch_no_loss_duplicate_reorder");
      settle_credits(100, "R8_rate_switch_no_loss_duplicate_reorder");
      $display("rate switch: worst %.1f ns from command to new rate reported through APB; shortest output edge spacing %0d ps over %0d edges",
               switch_worst_ns, shortest_edge_gap, edges_seen);
    endtask

    int switch_errors_seen = 0;
    int latest_refused = -1;
    int earliest_quiet = -1;

    task automatic switch_error_probe(bit target, int delay_ps);
      time launch;
      logic [31:0] status;
      logic [31:0] read_data;
      logic error;
      int waits;
      bit timed_out;
      bit reached;
      sources_hold = 1'b1;
      sinks_hold = 1'b1;
      set_hold(1'b1);
      wait_sources_done(40);
      poll_status(STATUS_DRAINED, 1'b1, 80, reached, status);
      note("switch_error_counted", reached, $sformatf("the element never reported drained, STATUS %08h", status));
      edge_any_source = 1'b1;
      launch = $time;
      fork
        apb_transfer(1'b1, SWITCH, 32'(target), 4'hF, read_data, error, waits, timed_out);
        begin
          wait (apb_started_at >= launch);
          #(delay_ps);
          credit_flood = 1'b1;
          wait_cycles(60);
          credit_flood = 1'b0;
        end
      join
      note("switch_error_counted", !timed_out, "the switch command never ended");
      if (!error)
        bench_rate = target;
      reached = 1'b0;
      for (int i = 0; i < 40 && !reached; i++) begin
        reg_read(STATUS, status);
        reached = status[STATUS_PENDING] == 1'b0;
      end
      reg_read(SWITCH_ERRORS, read_data);
      if (error)
        note("switch_error_counted", status[STATUS_RATE] != target && read_data == 0,
             $sformatf("refused command: STATUS %08h, SWITCH_ERRORS %0d", status, read_data));
      else
        note("switch_error_counted", status[STATUS_RATE] == target,
             $sformatf("accepted command: STATUS %08h after the switch", status));
      $display("switch with credits %0d ps after the command started: %s, SWITCH_ERRORS %0d", delay_ps,
               error ? "refused" : "taken", read_data);
      switch_errors_seen += int'(read_data);
      if (error && delay_ps > latest_refused)
        latest_refused = delay_ps;
      if (!error && read_data == 0 && switch_errors_seen > 0 && earliest_quiet < 0)
        earliest_quiet = delay_ps;
      reg_write(SWITCH_ERRORS, 32'h0);
      bench_rate = status[STATUS_RATE];
      wait_cycles(4);
      edge_any_source = 1'b0;
      last_edge = 0;
      resync_sinks();
      wait_cycles(10);
      set_hold(1'b0);
      sources_hold = 1'b0;
      sinks_hold = 1'b0;
    endtask

    // traffic on every input to every output, for the reset runs
    task automatic start_mixed_traffic();
      multicast_percent = 25;
      high_percent = 25;
      error_percent = 0;
      wide_ranges = 1'b0;
      for (int p = 0; p < 8; p++) begin
        traffic[p] = TRAFFIC_UNIFORM;
        traffic_gap[p] = random_below(2);
      end
    endtask

    // after a core reset whose start the neighbors did not watch: resynchronize every input, judge edges of the
    // active source again and release the neighbors
    task automatic rejoin_after_blind_start(int stage, string check);
      wait_cycles(40);
      await_start = 1'b0;
      credit_blind = 1'b0;
      finish_lone_reset(check, 1'b1);
      wait_cycles(8);
      edge_any_source = 1'b0;
      last_edge = 0;
      resume_after_lone_reset(stage, check);
      sources_hold = 1'b0;
      sinks_hold = 1'b0;
    endtask

    task automatic resume_after_lone_reset(int stage, string check);
      set_control(stage, 1'b0, 1'b0);
      sources_hold = 1'b0;
    endtask

    task automatic run_reset_core();
      logic [31:0] read_data;
      logic error;
      int waits;
      bit timed_out;
      int earlier[8];
      int cuts_before;
      int cuts_after;
      send_t item;
      power_on();
      set_control(2, 1'b0, 1'b0);
      scoreboard_check = "reset_data_order";

      // R10: marker phases after a reset, with the first marker 1 to 13 cycles after release
      for (int i = 0; i < 4; i++) begin
        int offsets [4] = '{1, 4, 9, 13};
        reset_during_access = 1'b1;
        reset_access_delay = 4000 * i + 1500;
        core_reset_alone(10, offsets[i], 1'b0, "R10_marker_phases_after_reset");
        reset_during_access = 1'b0;
        finish_lone_reset("R10_marker_phases_after_reset");
        resume_after_lone_reset(2, "R10_marker_phases_after_reset");
        for (int p = 0; p < 8; p++)
          send(p, unicast_cell(p, 2, (p + i) % 8, 1'b0));
        wait_idle(400, "R10_marker_phases_after_reset");
        reg_expect(SLOT_ERRORS, 32'd0, "R10_marker_phases_after_reset");
      end

      // R6, R11, rows S1 and S4: lone core reset in mid-traffic at full rate, with a configuration that it clears
      set_limit(1, 12);
      set_downstream_limit(14);
      start_mixed_traffic();
      traffic[7] = TRAFFIC_NONE;
      wait_cycles(300);
      cuts_before = 0;
      for (int o = 0; o < 8; o++)
        cuts_before += sink_cuts[o];
      cross_release_cell = 1'b1;
      core_reset_alone(12, 5, 1'b0, "S4_lone_reset_credit_recovery");
      cross_release_cell = 1'b0;
      stop_traffic();
      // a cell whose first beat is in the first cycle after the release is ignored too
      item = plain(unicast_cell(0, 0, 2, 1'b0));
      item.ignored = 1'b1;
      source_queue[0].push_back(item);
      // and a downstream credit in that cycle may be counted or not, the counter saturates
      sink_mode[2] = SINK_MANUAL;
      sink_manual[2] = 1;
      fork
        begin
          apb_transfer(1'b1, CONTROL, 32'h0000_0002, 4'hF, read_data, error, waits, timed_out);
          note("access_first_cycle_after_core_reset", !timed_out, "write of CONTROL right after the release never ended");
          reg_read(CONTROL, read_data);
          note("access_first_cycle_after_core_reset", error ? read_data == 32'h0 : read_data == 32'h2,
               $sformatf("CONTROL reads %08h after a first write that answered PSLVERR %b", read_data, error));
          if (read_data == 32'h2)
            model.stage = 2;
        end
        begin
          wait_cycles(2);
          sink_mode[2] = SINK_AUTO;
        end
      join
      wait_for_start(120, "S4_lone_reset_credit_recovery");
      cuts_after = 0;
      for (int o = 0; o < 8; o++)
        cuts_after += sink_cuts[o];
      note("S1_reframing_after_reset_cut", cuts_after > cuts_before,
           "the reset cut no egress cell, so re-framing by the downstream neighbor was not exercised");

      // R6: input 7 kept its 16 credits and gets 16 more from an upstream that does not saturate
      usable_cap[7] = 0;
      usable[7] = 32;
      source_ignores_hold[7] = 1'b1;
      for (int i = 0; i < 32; i++)
        send(7, unicast_cell(7, 0, 1, 1'b0));
      wait_sources_done(400);
      source_ignores_hold[7] = 1'b0;
      wait_cycles(40);
      note("R6_lone_reset_credited_idle_link", model.credit_violations[7] == 16,
           $sformatf("the bench predicted %0d violations, 16 intended", model.credit_violations[7]));
      reg_read(CREDIT_STATE + 12'(4 * 7), read_data);
      note("R6_lone_reset_credited_idle_link", read_data[4:0] == 5'd16 && read_data[12:8] == 5'd0,
           $sformatf("CREDIT_STATE[7] is %08h, expected 16 held and no credit out", read_data));
      check_counter(CREDIT_VIOLATIONS + 12'(4 * 7), 16, 16, "R6_lone_reset_credited_idle_link");
      check_counter(CELLS_IN + 12'(4 * 7), 16, 16, "R6_lone_reset_credited_idle_link");
      usable_cap[7] = 16;
      usable[7] = 0;

      // the neighbors fed by the element resynchronize, then hold clears everywhere
      finish_lone_reset("S4_lone_reset_credit_recovery", 1'b1);
      reg_expect(CREDIT_LIMIT + 12'd4, 32'd16, "lone_reset_configuration_defaults");
      reg_expect(DOWNSTREAM_LIMIT, 32'd16, "lone_reset_configuration_defaults");
      reg_expect(SLOT_ERRORS, 32'd0, "lone_reset_configuration_defaults");
      resume_after_lone_reset(0, "S4_lone_reset_credit_recovery");
      wait_idle(600, "R6_lone_reset_credited_idle_link");

      // R11: traffic resumes on every output
      for (int o = 0; o < 8; o++)
        earlier[o] = int'(delivered[o]);
      start_mixed_traffic();
      wait_cycles(600);
      for (int o = 0; o < 8; o++)
        note("R11_lone_reset_traffic_resumes", int'(delivered[o]) - earlier[o] >= 5,
             $sformatf("output %0d sent %0d cells in 600 cycles after the lone reset", o, int'(delivered[o]) - earlier[o]));

      // review row S1: an upstream cuts a cell, the port counts a frame error and frames the next one
      traffic[2] = TRAFFIC_NONE;
      wait_sources_done(20);
      item = plain(unicast_cell(2, 0, 6, 1'b0));
      item.cut = 4'd5;
      source_queue[2].push_back(item);
      for (int i = 0; i < 4; i++)
        send(2, unicast_cell(2, 0, i, 1'b0));
      wait_cycles(200);
      stop_traffic();
      wait_idle(2000, "reset_data_order");
      settle_credits(100, "reset_data_order");
      note("S1_reframing_after_reset_cut", model.frame_errors[2] == 1, "");
      check_counters("S1_reframing_after_reset_cut");

      // lone resets in mid-traffic at every phase of the cell cycle, with the outputs quiet from the first edge
      for (int phase = 0; phase < 8; phase++) begin
        start_mixed_traffic();
        wait_cycles(120 + random_below(40));
        while (phase_of(cycle) != phase)
          next_cycle();
        core_reset_alone(6, 3, 1'b0, "lone_reset_every_phase");
        stop_traffic();
        finish_lone_reset("lone_reset_every_phase");
        resume_after_lone_reset(0, "lone_reset_every_phase");
      end
      wait_idle(1000, "reset_data_order");

      // R9: core reset at reduced rate keeps the rate
      rate_switch(1'b1, "R9_core_reset_reduced_keeps_rate");
      start_mixed_traffic();
      wait_cycles(300);
      core_reset_alone(12, 6, 1'b0, "R9_core_reset_reduced_keeps_rate");
      stop_traffic();
      finish_lone_reset("R9_core_reset_reduced_keeps_rate");
      reg_read(STATUS, read_data);
      note("R9_core_reset_reduced_keeps_rate", read_data[STATUS_RATE] == 1'b1 && read_data[STATUS_PENDING] == 1'b0,
           $sformatf("STATUS is %08h after a core reset at reduced rate", read_data));
      resume_after_lone_reset(2, "R9_core_reset_reduced_keeps_rate");
      start_mixed_traffic();
      wait_cycles(400);
      stop_traffic();
      wait_idle(2000, "reset_data_order");
      settle_credits(100, "reset_data_order");
      check_counters("reset_data_order");
      note("R9_core_reset_reduced_keeps_rate", shortest_edge_gap >= 999,
           $sformatf("shortest spacing of output changes %0d ps", shortest_edge_gap));
    endtask

    task automatic reset_during_switch(bit target, int delay_ps);
      logic [31:0] status;
      logic [31:0] read_data;
      logic error;
      int waits;
      bit timed_out;
      bit reached;
      time launch;
      sources_hold = 1'b1;
      sinks_hold = 1'b1;
      set_hold(1'b1);
      wait_sources_done(40);
      poll_status(STATUS_DRAINED, 1'b1, 80, reached, status);
      note("reset_during_switch", reached, $sformatf("the element never reported drained, STATUS %08h", status));
      edge_any_source = 1'b1;
      credit_blind = 1'b1;
      launch = $time;
      fork
        apb_transfer(1'b1, SWITCH, 32'(target), 4'hF, read_data, error, waits, timed_out);
        begin
          wait (apb_started_at >= launch);
          #(delay_ps);
          core_reset_alone(8, 3, 1'b0, "reset_during_switch");
        end
      join
      note("reset_during_switch", !timed_out, "the switch command never ended");
      // the neighbors follow whichever source the element reports
      reached = 1'b0;
      for (int i = 0; i < 40 && !reached; i++) begin
        apb_transfer(1'b0, STATUS, 32'h0, 4'h0, status, error, waits, timed_out);
        reached = !timed_out && error === 1'b0 && status[STATUS_PENDING] == 1'b0 && status[STATUS_STARTED] == 1'b1;
        if (!reached)
          wait_cycles(20);
      end
      note("reset_during_switch", reached, $sformatf("STATUS %08h after a core reset during a switch", status));
      bench_rate = status[STATUS_RATE];
      $display("core reset %0d ps into a switch to %s: the element runs at %s rate", delay_ps,
               target ? "reduced" : "full", status[STATUS_RATE] ? "reduced" : "full");
      // the initial credits went by at an unknown rate, so the resynchronization of every input counts them again
      rejoin_after_blind_start(0, "reset_during_switch");
      start_mixed_traffic();
      wait_cycles(200);
      stop_traffic();
      wait_idle(2000, "reset_during_switch");
      settle_credits(100, "reset_during_switch");
    endtask

    task automatic run_reset_apb_marker();
      logic [31:0] read_data;
      logic error;
      int waits;
      bit timed_out;
      int cells_before;
      power_on();
      set_control(3, 1'b0, 1'b0);
      set_limit(3, 12);
      set_downstream_limit(15);
      resync_sinks();
      scoreboard_check = "reset_data_order";

      // APB reset alone in mid-traffic: the core keeps running and keeps its configuration
      start_mixed_traffic();
      wait_cycles(200);
      fork
        begin
          apb_transfer(1'b1, CREDIT_LIMIT + 12'(4 * 4), 32'd9, 4'hF, read_data, error, waits, timed_out);
        end
        begin
          #(12000);
          want_apb_reset_n = 1'b0;
          -> pins_changed;
          apb_abort = 1'b1;
        end
      join
      #(40000);
      apb_abort = 1'b0;
      want_apb_reset_n = 1'b1;
      -> pins_changed;
      apb_transfer(1'b0, CONTROL, 32'h0, 4'h0, read_data, error, waits, timed_out);
      note("apb_reset_alone", !timed_out && (error === 1'b1 || read_data == 32'h3),
           $sformatf("first read after the APB reset: CONTROL %08h, PSLVERR %b", read_data, error));
      reg_expect(CONTROL, 32'h3, "apb_reset_alone");
      reg_expect(CREDIT_LIMIT + 12'(4 * 3), 32'd12, "apb_reset_alone");
      reg_expect(DOWNSTREAM_LIMIT, 32'd15, "apb_reset_alone");
      reg_read(CREDIT_LIMIT + 12'(4 * 4), read_data);
      note("apb_reset_alone", read_data == 32'd16 || read_data == 32'd9,
           $sformatf("CREDIT_LIMIT[4] is %0d after a write cut by the APB reset", read_data));
      model.limit[4] = int'(read_data);
      model.limit_ceiling[4] = 16;
      reg_read(CELLS_OUT, read_data);
      note("apb_reset_alone", read_data != 0, "CELLS_OUT[0] was cleared by the APB reset");
      wait_cycles(200);
      stop_traffic();
      wait_idle(2000, "reset_data_order");
      set_limit(4, 16);
      settle_credits(100, "reset_data_order");
      check_counters("apb_reset_alone");

      // protocol model finding: lone core reset with a credit limit below the default, RESYNC of the element's own input
      set_limit(5, 8);
      for (int i = 0; i < 24; i++)
        send(5, unicast_cell(5, 3, i % 8, 1'b0));
      wait_idle(1000, "reset_data_order");
      settle_credits(100, "reset_data_order");
      usable[5] = 8;
      usable_cap[5] = 8;
      clear_counters();
      core_reset_alone(10, 3, 1'b0, "lone_reset_limit_below_default");
      finish_lone_reset("lone_reset_limit_below_default");
      note("lone_reset_limit_below_default", usable[5] == 8, $sformatf("the upstream of input 5 holds %0d credits", usable[5]));
      set_control(3, 1'b0, 1'b1);
      set_limit(5, 8);
      model.upstream[5] = 0;
      reg_write(RESYNC, 32'h0000_0020);
      wait_cycles(40);
      reg_expect(CREDIT_STATE + 12'd20, 32'h0000_0800, "lone_reset_limit_below_default");
      note("lone_reset_limit_below_default", model.upstream[5] == 8,
           $sformatf("the element returned %0d credits to input 5 after RESYNC, limit 8", model.upstream[5]));
      set_control(3, 1'b0, 1'b0);
      sources_hold = 1'b0;
      scoreboard_check = "lone_reset_limit_below_default";
      for (int i = 0; i < 40; i++)
        send(5, unicast_cell(5, 3, i % 8, 1'b0));
      wait_idle(1000, "lone_reset_limit_below_default");
      settle_credits(100, "lone_reset_limit_below_default");
      check_counters("lone_reset_limit_below_default");
      set_limit(5, 16);
      usable_cap[5] = 16;
      settle_credits(100, "reset_data_order");
      scoreboard_check = "reset_data_order";

      // a marker at a wrong phase in mid-traffic is counted and ignored
      start_mixed_traffic();
      wait_cycles(100);
      marker_extra = cycle + 3;
      if (phase_of(marker_extra) == 7)
        marker_extra++;
      wait_cycles(200);
      stop_traffic();
      wait_idle(2000, "reset_data_order");
      slot_errors_expected = 1;
      reg_expect(SLOT_ERRORS, 32'd1, "marker_wrong_phase_counted");
      marker_extra = 0;
      settle_credits(100, "reset_data_order");
      check_counters("marker_wrong_phase_counted");

      // no marker after a core reset: the element starts after 16 cycles and counts one slot error
      core_reset_alone(10, 0, 1'b1, "no_marker_start");
      start_check = "no_marker_start";
      finish_lone_reset("no_marker_start");
      start_check = "R10_no_credit_before_marker";
      note("no_marker_start", first_credit_cycle >= release_cycle + 16 && first_credit_cycle <= release_cycle + 48,
           $sformatf("first credit %0d cycles after the release", first_credit_cycle - release_cycle));
      reg_expect(SLOT_ERRORS, 32'd1, "no_marker_start");
      // the phase is set again while the element is drained
      set_control(0, 1'b0, 1'b1);
      poll_status(STATUS_DRAINED, 1'b1, 40, timed_out, read_data);
      note("no_marker_start", timed_out, "the element never reported drained");
      marker_from = cycle + 2;
      marker_ref = marker_from - 7;
      marker_on = 1'b1;
      wait_cycles(20);
      set_control(0, 1'b0, 1'b0);
      sources_hold = 1'b0;
      start_mixed_traffic();
      wait_cycles(400);
      stop_traffic();
      wait_idle(2000, "reset_data_order");
      reg_expect(SLOT_ERRORS, 32'd1, "no_marker_start");
      slot_errors_expected = 1;
      settle_credits(100, "reset_data_order");
      check_counters("no_marker_start");

      // a core reset while a switch is pending, at several delays: the mux ends at one rate, STATUS shows it, and
      // clk_core runs on that source with no short phase
      for (int attempt = 0; attempt < 4; attempt++)
        reset_during_switch(bench_rate ? 1'b0 : 1'b1, 16000 + 3000 * attempt);

      // power-on at reduced rate returns the mux to full rate
      rate_switch(1'b1, "power_on_returns_full_rate");
      power_on();
      reg_read(STATUS, read_data);
      note("power_on_returns_full_rate", read_data[STATUS_RATE] == 1'b0 && read_data[STATUS_STARTED] == 1'b1,
           $sformatf("STATUS is %08h after power-on from reduced rate", read_data));
      set_control(0, 1'b0, 1'b0);
      start_mixed_traffic();
      wait_cycles(200);
      stop_traffic();
      wait_idle(2000, "reset_data_order");
      check_counters("reset_data_order");
    endtask

    // a cell whose first beat comes at its port's bank 0 phase must already have its slot there. Input p sends a
    // cell of seven beats starting at that phase, staged before its cut, then a whole cell, which starts at the
    // same phase a cell cycle later. In each of the six cycles between, two other inputs ask for a slot with a cell
    // of two beats, chosen so that the allocator serves them ahead of input p for one position of its order. The
    // trials cover every input after power-on and after lone resets at five marker offsets, which between them put
    // each input's bank 0 phase at that position of the order. Every whole cell must come out as it was sent. With a cut after six beats the whole cell starts in the cycle after
    // the cut, before the port is served, so it owes its slot and the slot is bound to its descriptor while that
    // descriptor is alone in the fifo. The credits run ends with these trials
    int askers [8][6][2] = '{
      '{'{1, 4}, '{2, 6}, '{3, 7}, '{1, 5}, '{2, 6}, '{3, 7}},
      '{'{0, 2}, '{3, 7}, '{4, 5}, '{2, 6}, '{3, 7}, '{0, 4}},
      '{'{0, 3}, '{1, 4}, '{5, 6}, '{3, 7}, '{0, 4}, '{1, 5}},
      '{'{0, 4}, '{1, 5}, '{2, 6}, '{0, 4}, '{1, 5}, '{2, 6}},
      '{'{0, 5}, '{2, 6}, '{3, 7}, '{0, 1}, '{2, 5}, '{3, 6}},
      '{'{1, 6}, '{3, 7}, '{0, 4}, '{1, 2}, '{3, 6}, '{0, 4}},
      '{'{2, 7}, '{0, 4}, '{1, 5}, '{2, 3}, '{0, 4}, '{1, 5}},
      '{'{0, 3}, '{1, 5}, '{2, 6}, '{0, 4}, '{1, 5}, '{2, 6}}};

    task automatic slot_behind_cut(int p, int beats);
      int unsigned start;
      send_t item;
      start = next_phase_zero(cycle + 20) + 32'((7 - p) % 8);
      item = plain(unicast_cell(p, 0, (p + 4) % 8, 1'b0));
      item.cut = 4'(beats);
      item.not_before = start;
      source_queue[p].push_back(item);
      send(p, unicast_cell(p, 0, (p + 5) % 8, 1'b0));
      for (int k = 0; k < 6; k++)
        foreach (askers[p][k][i]) begin
          int q;
          q = askers[p][k][i];
          item = plain(unicast_cell(q, 0, (q + k) % 8, 1'b0));
          item.cut = 4'd2;
          item.not_before = start + 32'(k);
          source_queue[q].push_back(item);
        end
      wait_sources_done(200);
      wait_cycles(60);
    endtask

    task automatic slots_behind_cuts();
      int offsets [5] = '{3, 4, 1, 5, 7};
      scoreboard_check = "slot_before_bank_zero";
      foreach (offsets[i]) begin
        for (int p = 0; p < 8; p++) begin
          slot_behind_cut(p, 7);
          slot_behind_cut(p, 6);
        end
        wait_idle(2000, "slot_before_bank_zero");
        core_reset_alone(10, offsets[i], 1'b0, "slot_before_bank_zero");
        finish_lone_reset("slot_before_bank_zero");
        resume_after_lone_reset(0, "slot_before_bank_zero");
      end
      for (int p = 0; p < 8; p++) begin
        slot_behind_cut(p, 7);
        slot_behind_cut(p, 6);
      end
      wait_idle(2000, "slot_before_bank_zero");
      settle_credits(100, "slot_before_bank_zero");
      check_credit_state("slot_before_bank_zero");
    endtask

    task automatic run_owed_slot();
      power_on();
      set_control(0, 1'b0, 1'b0);
      slots_behind_cuts();
    endtask

    // random mixtures of every kind of traffic, for bug hunting over many seeds; not one of the sign-off runs
    task automatic run_soak();
      int epochs;
      epochs = 12;
      void'($value$plusargs("epochs=%d", epochs));
      power_on();
      scoreboard_check = "soak_data_order_counts";
      for (int epoch = 0; epoch < epochs; epoch++) begin
        set_control(random_below(4), random_below(4) == 0, 1'b0);
        multicast_percent = random_below(60);
        high_percent = random_below(60);
        error_percent = random_below(20);
        wide_ranges = model.distribution && random_below(2) == 1;
        sink_delay_min = 2;
        sink_delay_max = 2 + random_below(40);
        for (int p = 0; p < 8; p++) begin
          case (random_below(5))
            0: traffic[p] = TRAFFIC_NONE;
            1: traffic[p] = TRAFFIC_FIXED;
            2: traffic[p] = TRAFFIC_ROTATE;
            default: traffic[p] = TRAFFIC_UNIFORM;
          endcase
          traffic_output[p] = random_below(8);
          traffic_gap[p] = random_below(3) == 0 ? random_below(20) : 0;
          cut_percent[p] = random_below(4) == 0 ? random_below(20) : 0;
          violate_percent[p] = random_below(5) == 0 ? random_below(10) : 0;
          if (random_below(4) == 0)
            set_limit(p, random_between(1, 16));
        end
        for (int round = 0; round < 4; round++) begin
          for (int o = 0; o < 8; o++)
            sink_mode[o] = random_below(4) == 0 ? SINK_STOPPED : SINK_AUTO;
          wait_cycles(100 + random_below(200));
          if (random_below(8) == 0) begin
            for (int o = 0; o < 8; o++)
              sink_mode[o] = SINK_AUTO;
            rate_switch(!bench_rate, "soak_rate_switch");
          end
          else if (random_below(4) == 0) begin
            // hold for a while under load: cells in flight finish, no new cell starts
            set_hold(1'b1);
            wait_cycles(2);
            hold_guard = 1'b1;
            wait_cycles(random_between(20, 200));
            hold_guard = 1'b0;
            set_hold(1'b0);
          end
        end
        if (random_below(6) == 0) begin
          core_reset_alone(10 + random_below(20), 1 + random_below(12), 1'b0, "soak_lone_reset");
          stop_traffic();
          for (int p = 0; p < 8; p++) begin
            cut_percent[p] = 0;
            violate_percent[p] = 0;
          end
          for (int o = 0; o < 8; o++)
            sink_mode[o] = SINK_AUTO;
          finish_lone_reset("soak_lone_reset");
          sources_hold = 1'b0;
          continue;
        end
        stop_traffic();
        for (int o = 0; o < 8; o++)
          sink_mode[o] = SINK_AUTO;
        wait_idle(6000, "soak_data_order_counts");
        for (int p = 0; p < 8; p++) begin
          cut_percent[p] = 0;
          violate_percent[p] = 0;
          set_limit(p, 16);
        end
        settle_credits(200, "soak_data_order_counts");
        check_credit_state("soak_data_order_counts");
        check_counters("soak_data_order_counts");
      end
    endtask

    task automatic run_registers();
      logic [31:0] read_data;
      logic error;
      int waits;
      bit timed_out;
      bit reached;
      logic [11:0] unmapped [10] = '{12'h020, 12'h03C, 12'h080, 12'h0FC, 12'h1A0, 12'h200, 12'h7F0, 12'hFFC, 12'h001, 12'h102};
      power_on();
      scoreboard_check = "registers_data_order";

      // reset values
      reg_expect(ID, ID_VALUE, "registers_reset_values");
      reg_expect(CONTROL, 32'h0, "registers_reset_values");
      reg_expect(STATUS, 32'h8, "registers_reset_values");
      reg_expect(SWITCH, 32'h0, "registers_reset_values");
      reg_expect(DOWNSTREAM_LIMIT, 32'd16, "registers_reset_values");
      reg_expect(RESYNC, 32'h0, "registers_reset_values");
      reg_expect(SLOT_ERRORS, 32'h0, "registers_reset_values");
      reg_expect(SWITCH_ERRORS, 32'h0, "registers_reset_values");
      for (int p = 0; p < 8; p++) begin
        reg_expect(CREDIT_LIMIT + 12'(4 * p), 32'd16, "registers_reset_values");
        reg_expect(CREDIT_STATE + 12'(4 * p), 32'h0000_1000, "registers_reset_values");
        reg_expect(CELLS_IN + 12'(4 * p), 32'h0, "registers_reset_values");
        reg_expect(HEADER_ERRORS + 12'(4 * p), 32'h0, "registers_reset_values");
        reg_expect(CREDIT_VIOLATIONS + 12'(4 * p), 32'h0, "registers_reset_values");
        reg_expect(FRAME_ERRORS + 12'(4 * p), 32'h0, "registers_reset_values");
        reg_expect(CELLS_OUT + 12'(4 * p), 32'h0, "registers_reset_values");
      end

      // read and write, reserved bits ignored
      reg_write(CONTROL, 32'hFFFF_FEEF);
      reg_expect(CONTROL, 32'h0000_0003, "registers_read_write");
      reg_write(CONTROL, 32'hFFFF_FFFF);
      reg_expect(CONTROL, 32'h0000_0113, "registers_read_write");
      reg_write(CONTROL, 32'h0000_0012);
      reg_expect(CONTROL, 32'h0000_0012, "registers_read_write");
      set_control(0, 1'b0, 1'b0);
      for (int value = 0; value <= 16; value += 4) begin
        reg_write(DOWNSTREAM_LIMIT, 32'(value));
        reg_expect(DOWNSTREAM_LIMIT, 32'(value), "registers_read_write");
      end
      // reserved bits are ignored: the limit fields hold 16 and 12 here
      reg_write(DOWNSTREAM_LIMIT, 32'hFFFF_FF10);
      reg_expect(DOWNSTREAM_LIMIT, 32'd16, "registers_read_write");
      set_limit(0, 12);
      reg_write(CREDIT_LIMIT, 32'hABCD_EF0C);
      reg_expect(CREDIT_LIMIT, 32'd12, "registers_read_write");
      set_limit(0, 16);
      reg_write(DOWNSTREAM_LIMIT, 32'd16);
      resync_sinks();
      for (int p = 0; p < 8; p++) begin
        set_limit(p, p + 5);
        reg_expect(CREDIT_LIMIT + 12'(4 * p), 32'(p + 5), "registers_read_write");
      end
      for (int p = 0; p < 8; p++)
        set_limit(p, 16);
      settle_credits(100, "registers_read_write");

      // PSLVERR and no change
      foreach (unmapped[i]) begin
        expect_slverr(1'b0, unmapped[i], 32'h0, 4'h0, "registers_pslverr");
        expect_slverr(1'b1, unmapped[i], 32'h1, 4'hF, "registers_pslverr");
      end
      expect_slverr(1'b1, ID, 32'h0, 4'hF, "registers_pslverr");
      expect_slverr(1'b1, STATUS, 32'h0, 4'hF, "registers_pslverr");
      expect_slverr(1'b1, CREDIT_STATE + 12'd8, 32'h0, 4'hF, "registers_pslverr");
      expect_slverr(1'b1, CONTROL, 32'h0000_0103, 4'h7, "registers_pslverr");
      expect_slverr(1'b1, CONTROL, 32'h0000_0103, 4'hE, "registers_pslverr");
      expect_slverr(1'b1, CREDIT_LIMIT, 32'd17, 4'hF, "registers_pslverr");
      expect_slverr(1'b1, CREDIT_LIMIT + 12'd28, 32'd31, 4'hF, "registers_pslverr");
      expect_slverr(1'b1, DOWNSTREAM_LIMIT, 32'd17, 4'hF, "registers_pslverr");
      expect_slverr(1'b1, SWITCH, 32'd1, 4'hF, "registers_pslverr");
      reg_expect(ID, ID_VALUE, "registers_pslverr");
      reg_expect(CONTROL, 32'h0, "registers_pslverr");
      reg_expect(CREDIT_LIMIT, 32'd16, "registers_pslverr");
      reg_expect(CREDIT_LIMIT + 12'd28, 32'd16, "registers_pslverr");
      reg_expect(DOWNSTREAM_LIMIT, 32'd16, "registers_pslverr");
      reg_expect(STATUS, 32'h8, "registers_pslverr");

      // SWITCH with hold set but traffic still arriving is refused
      traffic[1] = TRAFFIC_FIXED;
      traffic_output[1] = 2;
      set_hold(1'b1);
      wait_cycles(30);
      expect_slverr(1'b1, SWITCH, 32'd1, 4'hF, "registers_pslverr");
      reg_read(STATUS, read_data);
      note("registers_pslverr", read_data[STATUS_RATE] == 1'b0 && read_data[STATUS_PENDING] == 1'b0,
           $sformatf("STATUS %08h after a refused switch", read_data));
      stop_traffic();
      set_hold(1'b0);
      wait_idle(1000, "registers_data_order");
      clear_counters();

      // counters: reads do not clear, a write clears
      for (int i = 0; i < 5; i++)
        send(2, unicast_cell(2, 0, 6, 1'b0));
      send(3, faulty_cell(3, 1, 0));
      send(3, faulty_cell(3, 2, 0));
      wait_idle(400, "registers_counters");
      for (int pass = 0; pass < 2; pass++) begin
        reg_expect(CELLS_IN + 12'd8, 32'd5, "registers_counters");
        reg_expect(CELLS_OUT + 12'd24, 32'd5, "registers_counters");
        reg_expect(HEADER_ERRORS + 12'd12, 32'd2, "registers_counters");
        reg_expect(CELLS_IN + 12'd12, 32'd0, "registers_counters");
      end
      reg_write(CELLS_IN + 12'd8, 32'hDEAD_BEEF);
      reg_write(CELLS_OUT + 12'd24, 32'h1);
      reg_write(HEADER_ERRORS + 12'd12, 32'h0);
      reg_expect(CELLS_IN + 12'd8, 32'd0, "registers_counters");
      reg_expect(CELLS_OUT + 12'd24, 32'd0, "registers_counters");
      reg_expect(HEADER_ERRORS + 12'd12, 32'd0, "registers_counters");
      model.clear_counters();

      // a count that fills its lower 16 bits: input 7 alone sends 65,535 cells of one beat, each on a credit and
      // with a correct header, so each is counted in CELLS_IN and, being cut, in FRAME_ERRORS
      watchdog_ps += 64'd300_000_000;
      traffic_output[7] = 4;
      short_cells_left[7] = 65535;
      traffic[7] = TRAFFIC_SHORT;
      wait_sources_done(140000);
      wait_cycles(40);
      reg_expect(CELLS_IN + 12'd28, 32'd65535, "registers_count_past_16_bits");
      reg_expect(FRAME_ERRORS + 12'd28, 32'd65535, "registers_count_past_16_bits");
      reg_expect(CREDIT_VIOLATIONS + 12'd28, 32'd0, "registers_count_past_16_bits");
      reg_write(CELLS_IN + 12'd28, 32'h0);
      reg_write(FRAME_ERRORS + 12'd28, 32'h0);
      wait_idle(400, "registers_data_order");
      model.clear_counters();

      // a clear under traffic: the count read later lies between the cells that surely followed the clear and all
      // cells that may have
      traffic[5] = TRAFFIC_FIXED;
      traffic_output[5] = 6;
      recording = 1'b1;
      for (int i = 0; i < 6; i++) begin
        int unsigned write_start;
        int unsigned write_end;
        int unsigned read_start;
        int least;
        int most;
        logic [31:0] count;
        wait_cycles(random_between(5, 60));
        write_start = cycle;
        reg_write(CELLS_OUT + 12'd24, 32'h0);
        write_end = cycle;
        wait_cycles(random_between(0, 80));
        read_start = cycle;
        reg_read(CELLS_OUT + 12'd24, count);
        least = 0;
        most = 0;
        foreach (records[j]) begin
          if (records[j].output_port != 6)
            continue;
          if (records[j].cycle > write_end + 3 && records[j].cycle + 3 < read_start)
            least++;
          if (records[j].cycle + 3 > write_start && records[j].cycle < cycle + 3)
            most++;
        end
        note("registers_counters", int'(count) >= least && int'(count) <= most,
             $sformatf("CELLS_OUT[6] read %0d after a clear under traffic, expected %0d to %0d", count, least, most));
      end

      // the core holds its read data while the acknowledge crosses into apb_clk, so a count is taken before the
      // acknowledge rises, at least two apb_clk periods before PREADY: a copy that left within that time is not in
      // it. The count is cleared with no traffic, so that every copy after the clear is known
      for (int i = 0; i < 8; i++) begin
        int unsigned cleared;
        int unsigned read_start;
        int least;
        int most;
        logic [31:0] count;
        traffic[5] = TRAFFIC_NONE;
        wait_sources_done(40);
        wait_cycles(16);
        reg_write(CELLS_OUT + 12'd24, 32'h0);
        cleared = cycle;
        traffic[5] = TRAFFIC_FIXED;
        wait_cycles(random_between(20, 120));
        read_start = cycle;
        reg_read(CELLS_OUT + 12'd24, count);
        least = 0;
        most = 0;
        foreach (records[j]) begin
          if (records[j].output_port != 6 || records[j].cycle < cleared)
            continue;
          if (records[j].cycle + 3 < read_start)
            least++;
          if (records[j].cycle + READ_HOLD_CYCLES <= apb_ready_cycle)
            most++;
        end
        note("registers_read_held_for_acknowledge", int'(count) >= least && int'(count) <= most,
             $sformatf("CELLS_OUT[6] read %0d, %0d copies left before the read and %0d copies two apb_clk periods before PREADY",
                       count, least, most));
      end
      stop_traffic();
      wait_idle(400, "registers_data_order");
      recording = 1'b0;
      records.delete();
      model.clear_counters();
      clear_counters();

      // RESYNC returns the limit less the cells held
      model.upstream[3] = 0;
      credits_seen[3] = 0;
      reg_write(RESYNC, 32'h0000_0008);
      wait_cycles(40);
      note("registers_resync", credits_seen[3] == 16, $sformatf("%0d credits after RESYNC of idle input 3", credits_seen[3]));
      reg_expect(CREDIT_STATE + 12'd12, 32'h0000_1000, "registers_resync");
      usable[3] = 16;

      // access while clk_core is stopped during a switch
      sources_hold = 1'b1;
      sinks_hold = 1'b1;
      set_hold(1'b1);
      poll_status(STATUS_DRAINED, 1'b1, 40, reached, read_data);
      note("registers_access_clock_stopped", reached, $sformatf("STATUS %08h never drained", read_data));
      edge_any_source = 1'b1;
      reg_write(SWITCH, 32'd1);
      bench_rate = 1'b1;
      apb_transfer(1'b0, ID, 32'h0, 4'h0, read_data, error, waits, timed_out);
      note("registers_access_clock_stopped", !timed_out && error === 1'b0 && read_data == ID_VALUE,
           $sformatf("ID read during the switch: %08h, PSLVERR %b, %0d wait states", read_data, error, waits));
      poll_status(STATUS_PENDING, 1'b0, 20, reached, read_data);
      note("registers_access_clock_stopped", reached && read_data[STATUS_RATE] == 1'b1,
           $sformatf("STATUS %08h after the switch", read_data));
      reg_write(SWITCH, 32'd1);
      reg_expect(STATUS, 32'h0000_000B, "registers_access_clock_stopped");
      edge_any_source = 1'b0;
      set_hold(1'b0);
      sources_hold = 1'b0;
      sinks_hold = 1'b0;
      rate_switch(1'b0, "registers_access_clock_stopped");

      // access while the core is in reset answers at once with PSLVERR
      core_reset_alone(30, 3, 1'b0, "registers_access_core_reset");
      finish_lone_reset("registers_access_core_reset");
      resume_after_lone_reset(0, "registers_access_core_reset");
      reg_expect(CONTROL, 32'h0, "registers_access_core_reset");
      reg_expect(STATUS, 32'h8, "registers_access_core_reset");
      for (int p = 0; p < 8; p++)
        send(p, unicast_cell(p, 0, 7 - p, 1'b1));
      wait_idle(400, "registers_data_order");
      settle_credits(100, "registers_data_order");
      check_counters("registers_data_order");
    endtask

    // the element's own phase once the bench's periodic marker is off: a marker on the pins in cycle c agrees with
    // it when element_phase(c) is 7
    int unsigned element_ref = 0;

    function automatic int element_phase(int unsigned at);
      return int'((at - element_ref) & 32'd7);
    endfunction

    function automatic int failures_of(string name);
      return check_failed.exists(name) ? check_failed[name] : 0;
    endfunction

    task automatic wait_drained(string check);
      logic [31:0] status;
      bit reached;
      poll_status(STATUS_DRAINED, 1'b1, 40, reached, status);
      note(check, reached, $sformatf("the element never reported drained, STATUS %08h", status));
    endtask

    // one marker on the pins in cycle at, while the element is drained, so that it loads
    task automatic place_phase(int unsigned at);
      marker_extra = at;
      while (cycle <= at)
        next_cycle();
      marker_extra = 0;
      element_ref = at - 7;
    endtask

    // a marker out of the element's phase, offset cycles from beat 0 of a unicast cell on input p, sent under hold
    // once the element is drained
    task automatic marker_with_beat(int p, int offset, int marker_phase, int out, string check);
      int unsigned beat_zero;
      int unsigned mark;
      int expected;
      int faults;
      logic [31:0] count;
      set_hold(1'b1);
      wait_drained("marker_with_beat_setup");
      note("marker_with_beat_setup", model.upstream[p] > 0, $sformatf("the upstream of input %0d holds no credit", p));
      faults = failures_of(check);
      beat_zero = cycle + 6;
      while (element_phase(beat_zero + 32'(offset)) != marker_phase)
        beat_zero++;
      mark = beat_zero + 32'(offset);
      marker_extra = mark;
      send_at(p, unicast_cell(p, 0, out, random_below(2) == 1), beat_zero);
      while (cycle < beat_zero + 20 || cycle <= mark)
        next_cycle();
      marker_extra = 0;
      set_hold(1'b0);
      wait_idle(400, check);

      // a marker ahead of beat 0 finds the element drained and loads; from beat 0 on it is only counted
      expected = offset < 0 ? 0 : 1;
      reg_read(SLOT_ERRORS, count);
      note("marker_with_beat_slot_errors", count == 32'(expected),
           $sformatf("input %0d, marker %0d cycles from beat 0 at element phase %0d: SLOT_ERRORS %0d, expected %0d", p,
                     offset, marker_phase, count, expected));
      // a marker that counted nothing was loaded, whatever was expected
      if (count == 0)
        element_ref = mark - 7;
      else
        reg_write(SLOT_ERRORS, 32'h0);
      faults = failures_of(check) - faults;
      if (faults != 0 || count != 32'(expected))
        $display("input %0d, marker %0d cycles from beat 0: %0d copy faults, SLOT_ERRORS %0d", p, offset, faults, count);
    endtask

    task automatic run_marker_with_beat();
      int unsigned mark;
      int trial;
      power_on();
      set_control(0, 1'b0, 1'b0);
      scoreboard_check = "marker_with_beat_copy_intact";
      declare("marker_with_beat_slot_errors");

      // periodic markers off, element three cycles off the bench's schedule
      marker_on = 1'b0;
      element_ref = marker_ref;
      set_hold(1'b1);
      wait_drained("marker_with_beat_setup");
      mark = cycle + 4;
      while (phase_of(mark) != 4)
        mark++;
      place_phase(mark);
      set_hold(1'b0);
      reg_expect(SLOT_ERRORS, 32'h0, "marker_with_beat_slot_errors");

      // every input, marker 3 cycles ahead of beat 0 to 3 cycles after it
      trial = 0;
      for (int p = 0; p < 8; p++)
        for (int offset = -3; offset <= 3; offset++) begin
          marker_with_beat(p, offset, (trial + p) % 7, (p + trial) % 8, "marker_with_beat_copy_intact");
          trial++;
        end
      wait_idle(400, "marker_with_beat_copy_intact");
      settle_credits(100, "marker_with_beat_copy_intact");
      check_credit_state("marker_with_beat_copy_intact");
      check_counters("marker_with_beat_copy_intact");
    endtask

    // the write that clears hold starts write_delay cycles after a falling edge of apb_clk, and a marker on the pins
    // hold_clear_lead cycles after its start is acted on in the last cycle of hold; both are measured in a trial
    // without a marker, from the first copy that leaves
    int write_delay = -1;
    int hold_clear_lead = -1;
    int hold_clear_loads = 0;
    int hold_clear_ignores = 0;

    task automatic marker_at_hold_clear(int trial, int offset, int jump, bit swept, output bit loaded, output int faults);
      int unsigned grid;
      int unsigned write_start;
      int unsigned mark;
      int unsigned position;
      int first_copy;
      logic [31:0] count;
      time launch;

      // refill under hold: every output, and one range
      set_hold(1'b1);
      for (int p = 0; p < 8; p++)
        send(p, unicast_cell(p, 0, (p + trial) % 8, random_below(2) == 1));
      send(trial % 8, range_cell(trial % 8, 0, trial % 4, trial % 4 + 3, 1'b0, 2'b00));
      wait_sources_done(100);
      wait_drained("marker_at_hold_clear_setup");
      faults = failures_of("marker_at_hold_clear_copies_intact");

      // the write starts on the falling edge of apb_clk after this one. A marker placed in the cycle after this
      // edge moves the element off phase, so that the swept marker makes a phase jump of jump cycles
      @(negedge apb_clk);
      grid = cycle;
      mark = 0;
      position = 0;
      if (swept) begin
        mark = grid + 32'(write_delay + hold_clear_lead + offset);
        position = grid + 1;
        while (((mark - position) & 32'd7) != 32'(jump))
          position++;
        note("marker_at_hold_clear_setup", mark >= position + 2,
             $sformatf("marker at cycle %0d comes before the phase is placed at %0d", mark, position));
        marker_extra = position;
      end
      recording = !swept;
      launch = $time;
      fork
        set_hold(1'b0);
        begin
          wait (apb_started_at >= launch);
          write_start = cycle;
        end
        if (swept) begin
          while (cycle <= position)
            next_cycle();
          element_ref = position - 7;
          marker_extra = mark;
          while (cycle <= mark)
            next_cycle();
          marker_extra = 0;
        end
      join
      wait_idle(400, "marker_at_hold_clear_copies_intact");
      recording = 1'b0;

      // a marker acted on in the last cycle of hold would be on the pins four cycles ahead of the first copy
      if (!swept) begin
        first_copy = -1;
        foreach (records[i])
          if (records[i].cycle > write_start && (first_copy < 0 || int'(records[i].cycle) < first_copy))
            first_copy = int'(records[i].cycle);
        records.delete();
        write_delay = int'(write_start - grid);
        hold_clear_lead = first_copy - int'(write_start) - 4;
        note("marker_at_hold_clear_setup", first_copy >= 0 && hold_clear_lead >= 12,
             $sformatf("first copy %0d cycles after the write that cleared hold", first_copy - int'(write_start)));
        $display("hold clear: write starts %0d cycles after the apb_clk edge, first copy %0d cycles after its start",
                 write_delay, first_copy - int'(write_start));
        loaded = 1'b0;
        faults = failures_of("marker_at_hold_clear_copies_intact") - faults;
        return;
      end
      note("marker_at_hold_clear_setup", int'(write_start - grid) == write_delay,
           $sformatf("write started %0d cycles after the apb_clk edge, %0d expected", write_start - grid, write_delay));

      // a marker acted on under hold loads, one after it is only counted
      reg_read(SLOT_ERRORS, count);
      note("marker_at_hold_clear_window", count <= 1,
           $sformatf("SLOT_ERRORS %0d after one marker %0d cycles from the write", count, offset));
      loaded = count == 0;
      if (loaded) begin
        element_ref = mark - 7;
        hold_clear_loads++;
      end
      else begin
        reg_write(SLOT_ERRORS, 32'h0);
        hold_clear_ignores++;
      end
      faults = failures_of("marker_at_hold_clear_copies_intact") - faults;

      // a wrong copy can leave a queue damaged, so the next trial starts from a lone core reset
      if (faults != 0) begin
        core_reset_alone(10, 3, 1'b0, "marker_at_hold_clear_setup");
        finish_lone_reset("marker_at_hold_clear_setup");
        resume_after_lone_reset(0, "marker_at_hold_clear_setup");
        marker_on = 1'b0;
        element_ref = marker_ref;
      end
    endtask

    task automatic run_marker_at_hold_clear();
      int trial;
      bit loaded;
      int faults;
      int loads;
      int faulty;
      power_on();
      set_control(0, 1'b0, 1'b0);
      scoreboard_check = "marker_at_hold_clear_copies_intact";
      declare("marker_at_hold_clear_window");
      marker_on = 1'b0;
      element_ref = marker_ref;
      marker_at_hold_clear(0, 0, 0, 1'b0, loaded, faults);

      // every offset with every phase jump
      trial = 1;
      if (hold_clear_lead >= 12)
        for (int offset = -12; offset <= 12; offset++) begin
          loads = 0;
          faulty = 0;
          for (int jump = 1; jump < 8; jump++) begin
            marker_at_hold_clear(trial, offset, jump, 1'b1, loaded, faults);
            loads += int'(loaded);
            faulty += int'(faults != 0);
            trial++;
          end
          $display("marker %0d cycles from the write that clears hold: loaded in %0d of 7 trials, copy faults in %0d",
                   offset, loads, faulty);
        end
      note("marker_at_hold_clear_window", hold_clear_loads > 0 && hold_clear_ignores > 0,
           $sformatf("%0d markers loaded and %0d counted, so the window misses the edge at which hold clears",
                     hold_clear_loads, hold_clear_ignores));
      wait_idle(400, "marker_at_hold_clear_copies_intact");
      settle_credits(100, "marker_at_hold_clear_copies_intact");
      check_credit_state("marker_at_hold_clear_copies_intact");
      check_counters("marker_at_hold_clear_copies_intact");
    endtask

    task automatic run_downstream_limit_zero();
      int unsigned pulse_at;
      int unsigned earlier [8];
      int copies;
      string outputs;
      power_on();
      set_control(0, 1'b0, 1'b0);
      scoreboard_check = "downstream_limit_zero_data_order";
      set_downstream_limit(0);
      for (int o = 0; o < 8; o++) begin
        sink_mode[o] = SINK_MANUAL;
        sink_manual[o] = 0;
      end
      wait_cycles(8);
      for (int o = 0; o < 8; o++)
        earlier[o] = delivered[o];

      // two cells queued for every output
      for (int i = 0; i < 16; i++)
        send(i % 8, unicast_cell(i % 8, 0, (i + i / 8) % 8, 1'b0));
      wait_sources_done(200);
      wait_cycles(60);
      copies = 0;
      for (int o = 0; o < 8; o++)
        copies += int'(delivered[o] - earlier[o]) + (sink_beat[o] != 0 ? 1 : 0);
      note("downstream_limit_zero_no_copy", copies == 0, $sformatf("%0d copies left with DOWNSTREAM_LIMIT 0", copies));

      // one pulse per trial, in each cycle of a cell cycle, on every output
      for (int o = 0; o < 8; o++)
        for (int phase = 0; phase < 8; phase++) begin
          pulse_at = next_phase_zero(cycle + 4) + 32'(phase);
          while (cycle + 1 < pulse_at)
            next_cycle();
          for (int k = 0; k < 8; k++)
            earlier[k] = delivered[k];
          sink_manual[o] = 1;
          wait_cycles(24);
          copies = 0;
          outputs = "";
          for (int k = 0; k < 8; k++)
            if (delivered[k] != earlier[k] || sink_beat[k] != 0) begin
              copies += int'(delivered[k] - earlier[k]) + (sink_beat[k] != 0 ? 1 : 0);
              outputs = {outputs, $sformatf(" %0d", k)};
            end
          note("downstream_limit_zero_no_copy", copies == 0,
               $sformatf("one pulse on egress%0d_credit in a cycle of phase %0d let %0d copies leave on output%s", o,
                         phase, copies, outputs));
        end

      set_downstream_limit(16);
      for (int o = 0; o < 8; o++)
        sink_mode[o] = SINK_AUTO;
      resync_sinks();
      wait_idle(1000, "downstream_limit_zero_data_order");
      settle_credits(100, "downstream_limit_zero_data_order");
      check_credit_state("downstream_limit_zero_data_order");
      check_counters("downstream_limit_zero_data_order");
    endtask

    // the bench's side of a lone core reset, as core_reset_alone keeps it
    task automatic note_core_reset();
      core_reset_edge = $time;
      core_in_reset = 1'b1;
      reset_cycle = cycle;
      cut_allowed = 1'b1;
      model.core_reset();
      hold_shadow = 1'b0;
      downstream_limit_shadow = 16;
      slot_errors_expected = 0;
    endtask

    // first marker three cycles after the release
    task automatic prepare_release();
      release_cycle = cycle;
      marker_from = release_cycle + 3;
      marker_ref = marker_from - 7;
      marker_on = 1'b1;
      start_without_marker = 1'b0;
      start_marker_seen = 1'b0;
      await_start = 1'b1;
    endtask

    // wait until a rising edge of clk_fast is half the gap away, so that it falls between the two pins
    task automatic centre_on_fast_edge(int gap_ps);
      time rise_at;
      rise_at = fast_rise + 2 * fast_half_ps;
      while (rise_at < $time + gap_ps / 2)
        rise_at += 2 * fast_half_ps;
      #(rise_at - gap_ps / 2 - $time);
    endtask

    // a lone APB reset that ends gap_ps before a lone core reset begins (apb_first), or a lone core reset that ends
    // gap_ps before a lone APB reset begins
    task automatic resets_apart(bit apb_first, int gap_ps, int round);
      logic [31:0] status;
      logic error;
      int waits;
      bit timed_out;
      bit reached;
      string pair;
      pair = $sformatf("%s reset ending %0d ps before the %s reset began", apb_first ? "APB" : "core", gap_ps,
                       apb_first ? "core" : "APB");
      sources_hold = 1'b1;
      sinks_hold = 1'b1;
      // the rate is not known until STATUS is read, so the neighbors neither count credits nor judge edges
      credit_blind = 1'b1;
      edge_any_source = 1'b1;

      // both pins change in one trigger at 0 ps, since a second trigger in the same time step could be lost
      if (apb_first) begin
        want_apb_reset_n = 1'b0;
        -> pins_changed;
        wait_cycles(30);
        next_cycle();
        centre_on_fast_edge(gap_ps);
        want_apb_reset_n = 1'b1;
        -> pins_changed;
        #(gap_ps);
        want_core_reset_n = 1'b0;
        -> pins_changed;
        note_core_reset();
        wait_cycles(12);
        prepare_release();
        want_core_reset_n = 1'b1;
        -> pins_changed;
        core_reset_edge = $time;
        core_in_reset = 1'b0;
      end
      else begin
        next_cycle();
        want_core_reset_n = 1'b0;
        -> pins_changed;
        note_core_reset();
        wait_cycles(12);
        prepare_release();
        centre_on_fast_edge(gap_ps);
        want_core_reset_n = 1'b1;
        -> pins_changed;
        core_reset_edge = $time;
        core_in_reset = 1'b0;
        #(gap_ps);
        want_apb_reset_n = 1'b0;
        -> pins_changed;
        wait_cycles(30);
        want_apb_reset_n = 1'b1;
        -> pins_changed;
      end

      // the rate as STATUS gives it once the element has started
      reached = 1'b0;
      for (int i = 0; i < 40 && !reached; i++) begin
        apb_transfer(1'b0, STATUS, 32'h0, 4'h0, status, error, waits, timed_out);
        reached = !timed_out && error === 1'b0 && status[STATUS_STARTED] == 1'b1;
        if (!reached)
          wait_cycles(20);
      end
      note("resets_apart_rate_kept", reached && status[STATUS_RATE] == 1'b1 && status[STATUS_PENDING] == 1'b0,
           $sformatf("STATUS %08h with the %s", status, pair));
      $display("%s: %s rate%s", pair, status[STATUS_RATE] ? "reduced" : "full",
               status[STATUS_PENDING] ? ", switch pending" : "");
      bench_rate = status[STATUS_RATE];

      // the initial credits went by unseen, so every input is resynchronized
      rejoin_after_blind_start(2, "resets_apart_recovery");
      // the neighbors ran at the wrong rate until STATUS was read, so the counters start again at the reduced rate
      if (!bench_rate) begin
        rate_switch(1'b1, "resets_apart_recovery");
        clear_counters();
      end

      // cells at the reduced rate on every input and output
      for (int p = 0; p < 8; p++)
        send(p, unicast_cell(p, 2, (p + round) % 8, random_below(2) == 1));
      send(round % 8, range_cell(round % 8, 2, 0, 7, 1'b0, 2'b00));
      wait_idle(600, "resets_apart_cells_intact");
      settle_credits(100, "resets_apart_cells_intact");
      check_counters("resets_apart_counters");
    endtask

    task automatic run_resets_apart();
      int gaps [2] = '{1000, 3000};
      int round;
      power_on();
      set_control(2, 1'b0, 1'b0);
      scoreboard_check = "resets_apart_cells_intact";
      rate_switch(1'b1, "resets_apart_rate_switch");
      round = 0;
      foreach (gaps[i]) begin
        resets_apart(1'b1, gaps[i], round);
        resets_apart(1'b0, gaps[i], round + 1);
        round += 2;
      end
    endtask

  endclass

  sheki_se_bench bench;

  // the neighbors' cycle
  initial begin
    forever begin
      if (bench_rate)
        @(negedge clk_slow);
      else
        @(negedge clk_fast);
      cycle++;
      if (bench != null)
        bench.step();
      ingress_data = want_ingress_data;
      ingress_valid = want_ingress_valid;
      ingress_slot = want_ingress_slot;
      egress_credit = want_egress_credit;
    end
  end

  // every change of a clk_core output must fall on a rising edge of the active source, 1000 ps or more apart
  wire [527:0] core_outputs = {egress_valid, egress_data, ingress_credit};

  always @(core_outputs)
    if (bench != null)
      bench.edge_event();

  // watchdog
  longint watchdog_ps = 64'd120_000_000;

  initial begin
    longint limit_ns;
    if ($value$plusargs("watchdog_ns=%d", limit_ns))
      watchdog_ps = limit_ns * 1000;
    // a run may raise the limit while it goes
    while ($time < watchdog_ps)
      #(watchdog_ps - $time);
    bench.note("watchdog", 1'b0, $sformatf("run %s still going after %0d ns", test_name, watchdog_ps / 1000));
    bench.finish_bench();
  end

  initial begin
    real period_ns;
    int unsigned seed;
    model = new();
    bench = new();
    if ($value$plusargs("period_ns=%f", period_ns) && period_ns > 0.5 && period_ns < 2.0)
      fast_half_ps = int'(period_ns * 500.0);
    if ($value$plusargs("seed=%d", seed))
      random_state = seed * 32'h9E37_79B9 + 32'h2545_F491;
    if (random_state == 0)
      random_state = 32'h2545_F491;
    void'($value$plusargs("test=%s", test_name));
    $display("run %s, clk_fast %0d ps", test_name, 2 * fast_half_ps);

    // a run may name several tests, separated by commas, which follow each other from a power-on each, since
    // the sign-off bench takes twelve runs at most
    begin
      string tests [$];
      int from;
      from = 0;
      for (int at = 0; at <= test_name.len(); at++)
        if (at == test_name.len() || test_name[at] == ",") begin
          tests.push_back(test_name.substr(from, at - 1));
          from = at + 1;
        end
      foreach (tests[index]) begin
        if (index > 0)
          watchdog_ps = $time + 64'd120_000_000;
        run_test(tests[index]);
      end
    end
    bench.finish_bench();
  end

  task automatic run_test(string name);
    case (name)
      "workload": bench.run_workload();
      "latency": bench.run_latency();
      "multicast": bench.run_multicast();
      "distribution": bench.run_distribution();
      "priority": bench.run_priority();
      "hotspot": bench.run_hotspot();
      "headers": bench.run_headers();
      "credits": bench.run_credits();
      "rateswitch": bench.run_rate_switch();
      "reset_core": bench.run_reset_core();
      "reset_apb_marker": bench.run_reset_apb_marker();
      "registers": bench.run_registers();
      "soak": bench.run_soak();
      "owed_slot": bench.run_owed_slot();
      "marker_with_beat": bench.run_marker_with_beat();
      "marker_at_hold_clear": bench.run_marker_at_hold_clear();
      "downstream_limit_zero": bench.run_downstream_limit_zero();
      "resets_apart": bench.run_resets_apart();
      default: bench.note("test_known", 1'b0, $sformatf("no run named %s", name));
    endcase
  endtask

endmodule
