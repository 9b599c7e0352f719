package sheki_se_model_pkg;

  timeunit 1ps;
  timeprecision 1ps;

  typedef logic [7:0][63:0] cell_t;

  // arrival outcomes
  localparam int ACCEPTED = 0;
  localparam int HEADER_ERROR = 1;
  localparam int CREDIT_VIOLATION = 2;
  localparam int CUT_SHORT = 3;

  // header fields
  function automatic logic multicast_of(logic [63:0] header);
    return header[63];
  endfunction

  function automatic logic priority_of(logic [63:0] header);
    return header[62];
  endfunction

  function automatic logic [11:0] low_of(logic [63:0] header);
    return header[59:48];
  endfunction

  function automatic logic [11:0] high_of(logic [63:0] header);
    return header[47:36];
  endfunction

  function automatic logic [2:0] digit(logic [11:0] dest, int k);
    return dest[3 * k +: 3];
  endfunction

  function automatic logic [11:0] set_digit(logic [11:0] dest, int k, logic [2:0] value);
    logic [11:0] result;
    result = dest;
    result[3 * k +: 3] = value;
    return result;
  endfunction

  // the cell tag lives in the uninterpreted header payload: input in 35:33, serial in 32:8
  function automatic int tag_input(logic [63:0] header);
    return int'(header[35:33]);
  endfunction

  function automatic int unsigned tag_sequence(logic [63:0] header);
    return int'(header[32:8]);
  endfunction

  function automatic int unsigned tag_key(logic [63:0] header);
    return int'(header[35:8]);
  endfunction

  // crc-8, polynomial 0x07, bit 63 first, initial value 0, no reflection, no final xor
  function automatic logic [7:0] crc8(logic [55:0] bits);
    logic [7:0] crc;
    logic feedback;
    crc = 8'h00;
    for (int i = 55; i >= 0; i--) begin
      feedback = crc[7] ^ bits[i];
      crc = {crc[6:0], 1'b0};
      if (feedback)
        crc = crc ^ 8'h07;
    end
    return crc;
  endfunction

  function automatic logic [63:0] with_crc(logic [63:0] header);
    return {header[63:8], crc8(header[63:8])};
  endfunction

  function automatic logic [63:0] make_header(logic multicast, logic priority_bit, logic [1:0] reserved,
                                              logic [11:0] low, logic [11:0] high, logic [27:0] payload);
    return with_crc({multicast, priority_bit, reserved, low, high, payload, 8'h00});
  endfunction

  // header check: 0 good, 1 crc, 2 range order, 3 upper digits differ (routing only)
  function automatic int header_fault(logic [63:0] header, int stage, bit distribution);
    logic [11:0] low;
    logic [11:0] high;
    low = low_of(header);
    high = high_of(header);
    if (crc8(header[63:8]) != header[7:0])
      return 1;
    if (multicast_of(header) && low > high)
      return 2;
    if (!distribution && multicast_of(header)) begin
      for (int k = stage + 1; k < 4; k++)
        if (digit(low, k) != digit(high, k))
          return 3;
    end
    return 0;
  endfunction

  // outputs marked in routing mode
  function automatic logic [7:0] route_mask(logic [63:0] header, int stage);
    logic [7:0] mask;
    int first;
    int last;
    mask = '0;
    first = int'(digit(low_of(header), stage));
    last = multicast_of(header) ? int'(digit(high_of(header), stage)) : first;
    for (int j = first; j <= last; j++)
      mask[j] = 1'b1;
    return mask;
  endfunction

  // header of the copy that leaves on output j in routing mode
  function automatic logic [63:0] copy_header(logic [63:0] header, int stage, int j);
    logic [11:0] low;
    logic [11:0] high;
    logic [11:0] new_low;
    logic [11:0] new_high;
    logic [63:0] result;
    if (!multicast_of(header))
      return header;
    low = low_of(header);
    high = high_of(header);
    new_low = low;
    new_high = high;
    if (j != int'(digit(low, stage))) begin
      new_low = set_digit(low, stage, 3'(j));
      for (int k = 0; k < stage; k++)
        new_low = set_digit(new_low, k, 3'd0);
    end
    if (j != int'(digit(high, stage))) begin
      new_high = set_digit(high, stage, 3'(j));
      for (int k = 0; k < stage; k++)
        new_high = set_digit(new_high, k, 3'd7);
    end
    result = header;
    result[59:48] = new_low;
    result[47:36] = new_high;
    return with_crc(result);
  endfunction

  // one expected cell, with the copies still owed
  typedef struct packed {
    cell_t beats;
    logic [7:0] owed;
    logic distribution;
    logic optional;
    logic [3:0] defined_beats;
    logic [1:0] stage;
    logic [31:0] sent_cycle;
  } expected_t;

  class sheki_se_model;

    // configuration as the element holds it
    int stage;
    bit distribution;

    expected_t pending [int unsigned];
    int unsigned last_sequence [8][8][2];
    bit seen_any [8][8][2];

    // register counters since the last clear
    int unsigned cells_in [8];
    int unsigned cells_in_slack [8];
    int unsigned header_errors [8];
    int unsigned header_slack [8];
    int unsigned credit_violations [8];
    int unsigned frame_errors [8];
    int unsigned cells_out [8];

    // credit accounting seen from the upstream neighbor
    int upstream [8];
    int limit [8];
    int limit_ceiling [8];

    function new();
      stage = 0;
      distribution = 0;
      for (int p = 0; p < 8; p++)
        for (int o = 0; o < 8; o++)
          for (int h = 0; h < 2; h++) begin
            seen_any[p][o][h] = 1'b0;
            last_sequence[p][o][h] = 0;
          end
      for (int p = 0; p < 8; p++) begin
        limit[p] = 16;
        limit_ceiling[p] = 16;
        upstream[p] = 0;
      end
      clear_counters();
    endfunction

    function void clear_counters();
      for (int p = 0; p < 8; p++) begin
        cells_in[p] = 0;
        cells_in_slack[p] = 0;
        header_errors[p] = 0;
        header_slack[p] = 0;
        credit_violations[p] = 0;
        frame_errors[p] = 0;
        cells_out[p] = 0;
      end
    endfunction

    // core reset: cells, queues, configuration, counters and upstream counts are gone
    function void core_reset();
      pending.delete();
      stage = 0;
      distribution = 0;
      for (int p = 0; p < 8; p++) begin
        upstream[p] = 0;
        limit[p] = 16;
        limit_ceiling[p] = 16;
      end
      clear_counters();
    endfunction

    // a credit pulse on input p; returns an error text or ""
    function string credit_pulse(int p);
      upstream[p]++;
      if (upstream[p] > limit_ceiling[p])
        return $sformatf("input %0d credit pulse gives the upstream %0d credits, limit %0d", p, upstream[p], limit_ceiling[p]);
      return "";
    endfunction

    // beat 0 of a cell seen on input p in a cycle
    function int arrival(int p, cell_t beats, int unsigned cycle, int cut_beats);
      expected_t entry;
      int fault;
      if (upstream[p] == 0) begin
        credit_violations[p]++;
        return CREDIT_VIOLATION;
      end
      upstream[p]--;
      fault = header_fault(beats[0], stage, distribution);
      if (cut_beats > 0) begin
        frame_errors[p]++;
        // a cut cell is either discarded or sent in full with undefined beats after the cut
        if (fault == 0) begin
          cells_in_slack[p]++;
          entry.beats = beats;
          entry.owed = distribution ? 8'hFF : route_mask(beats[0], stage);
          entry.distribution = distribution;
          entry.optional = 1'b1;
          entry.defined_beats = 4'(cut_beats);
          entry.stage = 2'(stage);
          entry.sent_cycle = cycle;
          pending[tag_key(beats[0])] = entry;
        end
        else
          header_slack[p]++;
        return CUT_SHORT;
      end
      if (fault != 0) begin
        header_errors[p]++;
        return HEADER_ERROR;
      end
      cells_in[p]++;
      entry.beats = beats;
      entry.owed = distribution ? 8'hFF : route_mask(beats[0], stage);
      entry.distribution = distribution;
      entry.optional = 1'b0;
      entry.defined_beats = 4'd8;
      entry.stage = 2'(stage);
      entry.sent_cycle = cycle;
      pending[tag_key(beats[0])] = entry;
      return ACCEPTED;
    endfunction

    // a whole cell seen on output o; returns an error text or ""
    function string delivery(int o, cell_t beats, int unsigned cycle, output int latency, output int source);
      expected_t entry;
      int unsigned key;
      int unsigned serial;
      logic [63:0] header;
      logic [63:0] expected_header;
      int prio;
      cells_out[o]++;
      latency = -1;
      source = -1;
      header = beats[0];
      key = tag_key(header);
      if (!pending.exists(key))
        return $sformatf("output %0d sent a cell that is not owed, header %016h", o, header);
      entry = pending[key];
      source = tag_input(header);
      serial = tag_sequence(header);
      prio = int'(priority_of(entry.beats[0]));
      if (entry.distribution)
        expected_header = entry.beats[0];
      else if (!entry.owed[o])
        return $sformatf("output %0d sent a copy not owed to it, header %016h, owed %08b", o, header, entry.owed);
      else
        expected_header = copy_header(entry.beats[0], int'(entry.stage), o);
      latency = int'(cycle - entry.sent_cycle);
      if (entry.distribution)
        entry.owed = '0;
      else
        entry.owed[o] = 1'b0;
      if (entry.owed == '0)
        pending.delete(key);
      else
        pending[key] = entry;
      if (header != expected_header)
        return $sformatf("output %0d header %016h, expected %016h", o, header, expected_header);
      for (int b = 1; b < 8; b++)
        if (b < int'(entry.defined_beats) && beats[b] != entry.beats[b])
          return $sformatf("output %0d cell from input %0d serial %0d beat %0d is %016h, expected %016h",
                           o, source, serial, b, beats[b], entry.beats[b]);
      if (seen_any[source][o][prio] && serial <= last_sequence[source][o][prio])
        return $sformatf("output %0d cell from input %0d serial %0d after serial %0d (priority %0d)",
                         o, source, serial, last_sequence[source][o][prio], prio);
      seen_any[source][o][prio] = 1'b1;
      last_sequence[source][o][prio] = serial;
      return "";
    endfunction

    function int owed_copies();
      int count;
      count = 0;
      foreach (pending[key])
        if (!pending[key].optional)
          count += pending[key].distribution ? 1 : $countones(pending[key].owed);
      return count;
    endfunction

    // copies that will not come any more stop counting as owed, so that one loss is reported once
    function void abandon_owed();
      foreach (pending[key])
        pending[key].optional = 1'b1;
    endfunction

    function void drop_optional();
      int unsigned keys [$];
      foreach (pending[key])
        if (pending[key].optional)
          keys.push_back(key);
      foreach (keys[i])
        pending.delete(keys[i]);
    endfunction

    function string missing_report(int most);
      string text;
      int shown;
      text = "";
      shown = 0;
      foreach (pending[key]) begin
        if (pending[key].optional)
          continue;
        if (shown < most)
          text = {text, $sformatf(" input %0d serial %0d owed %08b;", key >> 25, key & 32'h1FFFFFF, pending[key].owed)};
        shown++;
      end
      return text;
    endfunction

  endclass

endpackage
