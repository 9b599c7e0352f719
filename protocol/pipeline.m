-- cell-cycle pipeline of the element, one rule per clock cycle

const
  PORTS: 2;
  OUTPUTS: 2;
  PHASES: 2;
  SLOTS: 4;
  LIMIT: 2;
  QUEUE_DEPTH: 1;
  DOWNSTREAM_LIMIT: 1;
  SEQUENCES: 3;
  MAX_WAIT: 4;

  -- set false to see the multicast head starve
  RESERVATION: true;

  -- the wait counter multiplies the states, so it is checked in a run of its own
  -- with good low-priority cells only (CELL_KINDS 3)
  STARVATION_CHECK: false;
  CELL_KINDS: 5;

type
  port_t: 0..PORTS-1;
  output_t: 0..OUTPUTS-1;
  phase_t: 0..PHASES-1;
  beat_t: 0..PHASES-1;
  slot_t: 0..SLOTS-1;
  count_t: 0..LIMIT;
  sequence_t: 0..SEQUENCES-1;
  id_t: 0..PORTS*SEQUENCES-1;
  mask_t: 0..3;
  priority_t: 0..1;
  refcount_t: 0..OUTPUTS;
  arrival_t: 0..CELL_KINDS;
  pulses_t: 0..3;

  descriptor_t: record
    slot: slot_t;
    id: id_t;
    mask: mask_t;
    priority: priority_t;
    bad: boolean;
  end;

  pointer_entry_t: record
    slot: slot_t;
    id: id_t;
  end;

  queue_t: record
    count: 0..QUEUE_DEPTH;
    entry: array [0..QUEUE_DEPTH-1] of pointer_entry_t;
  end;

  order_entry_t: record
    id: id_t;
    priority: priority_t;
    pending: mask_t;
  end;

  port_state_t: record
    pointer_valid: boolean;
    pointer: slot_t;
    held: count_t;
    upstream: count_t;
    writing: boolean;
    write_beat: beat_t;
    write_slot: slot_t;
    write_id: id_t;
    fifo_count: count_t;
    fifo: array [0..LIMIT-1] of descriptor_t;
    waiting: boolean;
    wait_cycles: 0..MAX_WAIT;
    order_count: count_t;
    order: array [0..LIMIT-1] of order_entry_t;
  end;

  output_state_t: record
    queue: array [priority_t] of queue_t;
    reading: boolean;
    read_beat: beat_t;
    read_slot: slot_t;
    read_id: id_t;
    credits: 0..DOWNSTREAM_LIMIT;
    owed: 0..DOWNSTREAM_LIMIT;
  end;

  access_t: record
    active: boolean;
    bank: beat_t;
    slot: slot_t;
    id: id_t;
  end;

var
  phase: phase_t;
  free: array [slot_t] of boolean;
  refcount: array [slot_t] of refcount_t;
  bank: array [beat_t] of array [slot_t] of id_t;
  ports: array [port_t] of port_state_t;
  outputs: array [output_t] of output_state_t;
  token: port_t;

function bit(o: output_t): mask_t;
begin
  if o = 0 then return 1; else return 2; end;
end;

function marked(mask: mask_t; o: output_t): boolean;
begin
  return (mask / bit(o)) % 2 = 1;
end;

function copies(mask: mask_t): refcount_t;
var n: refcount_t;
begin
  n := 0;
  for o: output_t do
    if marked(mask, o) then n := n + 1; end;
  end;
  return n;
end;

function input_of(id: id_t): port_t;
begin
  return id / SEQUENCES;
end;

function staging_phase(p: port_t): boolean;
begin
  return phase = (PHASES - p) % PHASES | phase = (PHASES + PHASES / 2 - p) % PHASES;
end;

-- order check, one list of live cells per input in arrival order
-- a high-priority cell may pass a low-priority one
procedure copy_leaves(id: id_t; priority: priority_t; o: output_t);
var found: boolean;
begin
  found := false;
  alias order: ports[input_of(id)].order; count: ports[input_of(id)].order_count do
    for i: 0..LIMIT-1 do
      if !found & i < count then
        if order[i].id = id then
          if !marked(order[i].pending, o) then
            error "copy sent twice to one output";
          end;
          order[i].pending := order[i].pending - bit(o);
          found := true;
        elsif marked(order[i].pending, o) & order[i].priority = priority then
          error "copy overtook an earlier cell of its input";
        end;
      end;
    end;
  end;
  if !found then
    error "copy of a cell that is not in the buffer";
  end;
end;

procedure cell_leaves_buffer(id: id_t);
var position: count_t;
begin
  alias order: ports[input_of(id)].order; count: ports[input_of(id)].order_count do
    position := count;
    for i: 0..LIMIT-1 do
      if i < count & order[i].id = id then
        position := i;
      end;
    end;
    assert position < count "freed cell not in the buffer";
    assert order[position].pending = 0 "slot freed before its last copy";
    for i: 0..LIMIT-2 do
      if i >= position & i + 1 < count then
        order[i] := order[i + 1];
      end;
    end;
    count := count - 1;
    undefine order[count];
  end;
end;

procedure free_slot(slot: slot_t; id: id_t);
begin
  assert !free[slot] "slot freed twice";
  assert refcount[slot] = 0 "slot freed with copies left";
  free[slot] := true;
  ports[input_of(id)].held := ports[input_of(id)].held - 1;
  cell_leaves_buffer(id);
end;

-- ghost name of a new cell, unique among the cells of its input still written, held or read
function unused_sequence(p: port_t): sequence_t;
var used: array [sequence_t] of boolean;
begin
  for q: sequence_t do used[q] := false; end;
  for i: 0..LIMIT-1 do
    if i < ports[p].order_count then used[ports[p].order[i].id % SEQUENCES] := true; end;
  end;
  if ports[p].writing then used[ports[p].write_id % SEQUENCES] := true; end;
  for o: output_t do
    if outputs[o].reading then
      if input_of(outputs[o].read_id) = p then used[outputs[o].read_id % SEQUENCES] := true; end;
    end;
  end;
  for q: sequence_t do
    if !used[q] then return q; end;
  end;
  error "no ghost name left for a new cell";
end;

-- the source sends only on a credit that it holds
function arrival_allowed(arrival: arrival_t): boolean;
begin
  return arrival = 0 | ports[(PHASES - phase) % PHASES].upstream >= 1;
end;

function pulses_allowed(pulses: pulses_t): boolean;
begin
  for o: output_t do
    if marked(pulses, o) & outputs[o].owed = 0 then return false; end;
  end;
  return true;
end;

startstate
begin
  phase := 0;
  for s: slot_t do
    free[s] := true;
    refcount[s] := 0;
  end;
  undefine bank;
  for p: port_t do
    ports[p].pointer_valid := false;
    undefine ports[p].pointer;
    ports[p].held := 0;
    ports[p].upstream := 0;
    ports[p].writing := false;
    undefine ports[p].write_beat;
    undefine ports[p].write_slot;
    undefine ports[p].write_id;
    ports[p].fifo_count := 0;
    undefine ports[p].fifo;
    ports[p].waiting := false;
    ports[p].wait_cycles := 0;
    ports[p].order_count := 0;
    undefine ports[p].order;
  end;
  for o: output_t do
    for q: priority_t do
      outputs[o].queue[q].count := 0;
      undefine outputs[o].queue[q].entry;
    end;
    outputs[o].reading := false;
    undefine outputs[o].read_beat;
    undefine outputs[o].read_slot;
    undefine outputs[o].read_id;
    outputs[o].credits := DOWNSTREAM_LIMIT;
    outputs[o].owed := 0;
  end;
  token := 0;
end;

-- arrival 0 is no cell, 1 to 4 a good cell, 5 a cell with a bad header
ruleset arrival: arrival_t; pulses: pulses_t do
rule "clock cycle"
  arrival_allowed(arrival) & pulses_allowed(pulses)
==>
var
  writer: port_t;
  reads: array [output_t] of access_t;
  writes: array [port_t] of access_t;
  free_before: array [slot_t] of boolean;
  held_before: array [port_t] of count_t;
  upstream_before: array [port_t] of count_t;
  pointer_before: array [port_t] of boolean;
  credits_before: array [output_t] of boolean;
  room: array [output_t] of array [priority_t] of 0..QUEUE_DEPTH;
  reserved: mask_t;
  staged: array [port_t] of boolean;
  blocked: array [port_t] of boolean;
  select_free: array [output_t] of boolean;
  head: descriptor_t;
  fits: boolean;
  queue_priority: priority_t;
  entry: pointer_entry_t;
  descriptor: descriptor_t;
  requester: 0..PORTS;
  bottom: slot_t;
  top: slot_t;
  next_port: port_t;
  found: boolean;
begin
  writer := (PHASES - phase) % PHASES;

  -- registers as they stand at the start of the cycle
  for s: slot_t do
    free_before[s] := free[s];
  end;
  for p: port_t do
    held_before[p] := ports[p].held;
    upstream_before[p] := ports[p].upstream;
    pointer_before[p] := ports[p].pointer_valid;
    staged[p] := false;
    blocked[p] := false;
  end;
  for o: output_t do
    credits_before[o] := outputs[o].credits >= 1;
    for q: priority_t do
      room[o][q] := QUEUE_DEPTH - outputs[o].queue[q].count;
    end;
  end;

  -- reads: later beats of earlier selects, then the selects of this phase
  for o: output_t do
    reads[o].active := false;
    select_free[o] := false;
    if outputs[o].reading then
      reads[o].active := true;
      reads[o].bank := (o + phase) % PHASES;
      reads[o].slot := outputs[o].read_slot;
      reads[o].id := outputs[o].read_id;
      assert reads[o].bank = outputs[o].read_beat "read rotation out of step";
      if outputs[o].read_beat = PHASES - 1 then
        outputs[o].reading := false;
        undefine outputs[o].read_beat;
        undefine outputs[o].read_slot;
        undefine outputs[o].read_id;
      else
        outputs[o].read_beat := outputs[o].read_beat + 1;
      end;
    end;
    if phase = (PHASES - o) % PHASES & outputs[o].credits >= 1
       & (outputs[o].queue[0].count > 0 | outputs[o].queue[1].count > 0) then
      assert !outputs[o].reading "select while the previous copy is still read";
      if outputs[o].queue[1].count > 0 then
        queue_priority := 1;
      else
        queue_priority := 0;
      end;
      alias queue: outputs[o].queue[queue_priority] do
        entry := queue.entry[0];
        for i: 0..QUEUE_DEPTH-1 do
          if i + 1 < queue.count then
            queue.entry[i] := queue.entry[i + 1];
          end;
        end;
        queue.count := queue.count - 1;
        undefine queue.entry[queue.count];
      end;
      reads[o].active := true;
      reads[o].bank := 0;
      reads[o].slot := entry.slot;
      reads[o].id := entry.id;
      outputs[o].reading := true;
      outputs[o].read_beat := 1;
      outputs[o].read_slot := entry.slot;
      outputs[o].read_id := entry.id;
      outputs[o].credits := outputs[o].credits - 1;
      outputs[o].owed := outputs[o].owed + 1;
      copy_leaves(entry.id, queue_priority, o);
      assert refcount[entry.slot] >= 1 "select of a slot with no copies left";
      refcount[entry.slot] := refcount[entry.slot] - 1;
      select_free[o] := refcount[entry.slot] = 0;
    end;
  end;

  -- writes: later beats of earlier cells, then beat 0 of the arriving cell
  for p: port_t do
    writes[p].active := false;
    if ports[p].writing then
      writes[p].active := true;
      writes[p].bank := (p + phase) % PHASES;
      writes[p].slot := ports[p].write_slot;
      writes[p].id := ports[p].write_id;
      assert writes[p].bank = ports[p].write_beat "write rotation out of step";
      if ports[p].write_beat = PHASES - 1 then
        ports[p].writing := false;
        undefine ports[p].write_beat;
        undefine ports[p].write_slot;
        undefine ports[p].write_id;
      else
        ports[p].write_beat := ports[p].write_beat + 1;
      end;
    end;
  end;

  if arrival != 0 then
    alias port: ports[writer] do
      if !port.pointer_valid then
        error "cell with a credit found no slot";
      end;
      assert !port.writing "cell arrived while the previous one was written";
      assert port.fifo_count < LIMIT "descriptor FIFO overflow";
      descriptor.slot := port.pointer;
      descriptor.id := writer * SEQUENCES + unused_sequence(writer);
      descriptor.bad := arrival = 5;
      switch arrival
        case 1: descriptor.mask := 1; descriptor.priority := 0;
        case 2: descriptor.mask := 2; descriptor.priority := 0;
        case 3: descriptor.mask := 3; descriptor.priority := 0;
        case 4: descriptor.mask := 2; descriptor.priority := 1;
        else descriptor.mask := 0; descriptor.priority := 0;
      end;
      port.fifo[port.fifo_count] := descriptor;
      port.fifo_count := port.fifo_count + 1;
      port.order[port.order_count].id := descriptor.id;
      port.order[port.order_count].priority := descriptor.priority;
      port.order[port.order_count].pending := descriptor.mask;
      port.order_count := port.order_count + 1;
      port.upstream := port.upstream - 1;
      port.held := port.held + 1;
      port.pointer_valid := false;
      undefine port.pointer;
      writes[writer].active := true;
      writes[writer].bank := 0;
      writes[writer].slot := descriptor.slot;
      writes[writer].id := descriptor.id;
      port.writing := true;
      port.write_beat := 1;
      port.write_slot := descriptor.slot;
      port.write_id := descriptor.id;
    end;
  end;

  -- banks: one read and one write each, never on one slot
  for o: output_t do
    if reads[o].active then
      for p: port_t do
        if writes[p].active & writes[p].bank = reads[o].bank & writes[p].slot = reads[o].slot then
          error "write and read of one slot in one bank in one cycle";
        end;
      end;
      if isundefined(bank[reads[o].bank][reads[o].slot]) then
        error "copy read a beat that was never written";
      elsif bank[reads[o].bank][reads[o].slot] != reads[o].id then
        error "copy read another cell's beat";
      end;
    end;
  end;
  for p: port_t do
    if writes[p].active then
      bank[writes[p].bank][writes[p].slot] := writes[p].id;
    end;
  end;

  -- staging: the token holder first, then round robin
  reserved := 0;
  if RESERVATION & ports[token].fifo_count > 0 then
    if !ports[token].fifo[0].bad then
      reserved := ports[token].fifo[0].mask;
    end;
  end;
  for k: port_t do
    alias p: (token + k) % PORTS do
      if staging_phase(p) & ports[p].fifo_count > 0 then
        head := ports[p].fifo[0];
        fits := true;
        if !head.bad then
          for o: output_t do
            if marked(head.mask, o) then
              if room[o][head.priority] = 0 | (p != token & marked(reserved, o)) then
                fits := false;
              end;
            end;
          end;
        end;
        if fits then
          for i: 0..LIMIT-2 do
            if i + 1 < ports[p].fifo_count then
              ports[p].fifo[i] := ports[p].fifo[i + 1];
            end;
          end;
          ports[p].fifo_count := ports[p].fifo_count - 1;
          undefine ports[p].fifo[ports[p].fifo_count];
          staged[p] := true;
          ports[p].waiting := false;
          if head.bad then
            free_slot(head.slot, head.id);
          else
            refcount[head.slot] := copies(head.mask);
            for o: output_t do
              if marked(head.mask, o) then
                room[o][head.priority] := room[o][head.priority] - 1;
                alias queue: outputs[o].queue[head.priority] do
                  queue.entry[queue.count].slot := head.slot;
                  queue.entry[queue.count].id := head.id;
                  queue.count := queue.count + 1;
                end;
              end;
            end;
          end;
        else
          ports[p].waiting := true;
          blocked[p] := true;
        end;
      end;
    end;
  end;

  -- frees from the selects of this cycle
  for o: output_t do
    if select_free[o] then
      free_slot(reads[o].slot, reads[o].id);
    end;
  end;

  -- allocator: find-first from the bottom and from the top of the bitmap as it stood
  requester := 0;
  for p: port_t do
    if !pointer_before[p] & (upstream_before[p] >= 1 | held_before[p] + upstream_before[p] < LIMIT) then
      found := false;
      if requester = 0 then
        for s: slot_t do
          if !found & free_before[s] then
            bottom := s;
            found := true;
          end;
        end;
        if found then
          assert free[bottom] "allocator granted a slot that is not free";
          free[bottom] := false;
          ports[p].pointer_valid := true;
          ports[p].pointer := bottom;
        end;
      elsif requester = 1 then
        for i: slot_t do
          if !found & free_before[SLOTS - 1 - i] then
            top := SLOTS - 1 - i;
            found := true;
          end;
        end;
        if found then
          if !free[top] then
            error "one slot given to two ports";
          end;
          free[top] := false;
          ports[p].pointer_valid := true;
          ports[p].pointer := top;
        end;
      end;
      requester := requester + 1;
    end;
  end;

  -- upstream credit pulses, one per input and cycle
  for p: port_t do
    if held_before[p] + upstream_before[p] < LIMIT & (pointer_before[p] | upstream_before[p] >= 1) then
      ports[p].upstream := ports[p].upstream + 1;
    end;
  end;

  -- downstream credit pulses
  for o: output_t do
    if marked(pulses, o) then
      assert outputs[o].credits < DOWNSTREAM_LIMIT "downstream credit above the limit";
      outputs[o].credits := outputs[o].credits + 1;
      outputs[o].owed := outputs[o].owed - 1;
    end;
  end;

  -- reservation token passes to the next waiting port
  if staged[token] | !ports[token].waiting then
    found := false;
    for k: 1..PORTS do
      alias p: (token + k) % PORTS do
        if !found & ports[p].waiting then
          next_port := p;
          found := true;
        end;
      end;
    end;
    if found then
      token := next_port;
    end;
  end;

  -- starvation: cell cycles a blocked head waits while every output has downstream credit
  for p: port_t do
    if staged[p] | ports[p].fifo_count = 0 then
      ports[p].wait_cycles := 0;
    elsif STARVATION_CHECK & blocked[p] & phase = 0 & credits_before[0] & credits_before[1] then
      if ports[p].wait_cycles = MAX_WAIT then
        error "blocked head starved";
      end;
      ports[p].wait_cycles := ports[p].wait_cycles + 1;
    end;
  end;

  -- idle bank words carry no state
  for s: slot_t do
    if free[s] | refcount[s] = 0 then
      found := false;
      for o: output_t do
        if outputs[o].reading & outputs[o].read_slot = s then found := true; end;
      end;
      for p: port_t do
        if ports[p].writing & ports[p].write_slot = s then found := true; end;
        for i: 0..LIMIT-1 do
          if i < ports[p].fifo_count & ports[p].fifo[i].slot = s then found := true; end;
        end;
      end;
      if !found then
        for b: beat_t do
          undefine bank[b][s];
        end;
      end;
    end;
  end;

  phase := (phase + 1) % PHASES;
end;
end;

invariant "held and upstream credits within the limit"
  forall p: port_t do
    ports[p].held + ports[p].upstream <= LIMIT
    & ports[p].held + (ports[p].pointer_valid ? 1 : 0) <= LIMIT
  end;

invariant "downstream credits conserved"
  forall o: output_t do outputs[o].credits + outputs[o].owed = DOWNSTREAM_LIMIT end;

function slots_in_use(): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for s: slot_t do
    if !free[s] then n := n + 1; end;
  end;
  return n;
end;

function slots_owned(): 0..PORTS*(LIMIT+1);
var n: 0..PORTS*(LIMIT+1);
begin
  n := 0;
  for p: port_t do
    n := n + ports[p].held;
    if ports[p].pointer_valid then n := n + 1; end;
  end;
  return n;
end;

invariant "every used slot held by a cell or a prefetched pointer"
  slots_in_use() = slots_owned();
