-- links of one element E between an upstream element U and a downstream element D

const
  CELLS: 3;
  DEPTH: 2;
  DEFAULT_LIMIT: 3;
  QUEUE_DEPTH: 1;

  -- set false to see the hazards these rules close
  DRAINED_NEEDS_CREDITS_RETURNED: true;
  RESYNC_AFTER_CONFIGURATION: true;

  -- false is the drained rule of release 1.0
  DRAINED_NEEDS_STAGING_STILL: true;

type
  rate_t: 0..1;
  seq_t: 0..CELLS-1;
  next_t: 0..CELLS;
  count_t: 0..DEFAULT_LIMIT;
  depth_t: 0..DEPTH;

  -- a bad cell has no number and never reaches D
  cell_t: record
    seq: seq_t;
    bad: boolean;
    rate: rate_t;
    cut: boolean;
  end;

  cell_link_t: record
    count: depth_t;
    entry: array [0..DEPTH-1] of cell_t;
  end;

  credit_link_t: record
    count: depth_t;
    rate: array [0..DEPTH-1] of rate_t;
  end;

  descriptor_t: record
    seq: seq_t;
    bad: boolean;
  end;

  fifo_t: record
    count: count_t;
    entry: array [0..DEFAULT_LIMIT-1] of descriptor_t;
  end;

  queue_t: record
    count: 0..QUEUE_DEPTH;
    entry: array [0..QUEUE_DEPTH-1] of seq_t;
  end;

  core_t: enum { RUNNING, IN_RESET, WAIT_MARKER };

  software_t: enum {
    IDLE,
    SWITCH_DRAIN, SWITCH_COMMAND, SWITCH_WAIT,
    RESET_HOLD, RESET_DRAIN, RESET_WAIT_START, RESET_CONFIGURE, RESET_RESYNC, RESET_WAIT_CREDITS
  };

var
  configured_limit: 1..DEFAULT_LIMIT;

  -- upstream element U, one egress port
  u_next: next_t;
  u_bad_left: 0..1;
  u_credits: count_t;
  u_hold: boolean;
  u_rate: rate_t;
  u_switching: boolean;

  u_to_e: cell_link_t;
  e_to_u: credit_link_t;

  -- element E, one input and one output
  e_core: core_t;
  e_hold: boolean;
  e_rate: rate_t;
  e_switching: boolean;
  e_limit: count_t;
  e_downstream_limit: count_t;
  e_fifo: fifo_t;
  e_queue: queue_t;
  e_upstream: count_t;
  e_downstream: count_t;

  e_to_d: cell_link_t;
  d_to_e: credit_link_t;

  -- downstream element D, one ingress port
  d_hold: boolean;
  d_rate: rate_t;
  d_switching: boolean;
  d_held: count_t;
  d_upstream: count_t;
  d_expected: next_t;

  -- software and checker state
  software: software_t;
  switch_commanded: array [0..2] of boolean;
  target_rate: rate_t;
  switches_left: 0..1;
  resets_left: 0..1;
  lost_below: next_t;
  after_reset: boolean;

-- link channels

procedure push_cell(var link: cell_link_t; seq: seq_t; rate: rate_t);
begin
  assert link.count < DEPTH "cell link overflow";
  link.entry[link.count].seq := seq;
  link.entry[link.count].bad := false;
  link.entry[link.count].rate := rate;
  link.entry[link.count].cut := false;
  link.count := link.count + 1;
end;

procedure push_bad_cell(var link: cell_link_t; rate: rate_t);
begin
  assert link.count < DEPTH "cell link overflow";
  undefine link.entry[link.count].seq;
  link.entry[link.count].bad := true;
  link.entry[link.count].rate := rate;
  link.entry[link.count].cut := false;
  link.count := link.count + 1;
end;

procedure pop_cell(var link: cell_link_t);
begin
  for i: 0..DEPTH-2 do
    if i + 1 < link.count then
      link.entry[i] := link.entry[i + 1];
    end;
  end;
  link.count := link.count - 1;
  undefine link.entry[link.count];
end;

procedure push_credit(var link: credit_link_t; rate: rate_t);
begin
  assert link.count < DEPTH "credit link overflow";
  link.rate[link.count] := rate;
  link.count := link.count + 1;
end;

procedure pop_credit(var link: credit_link_t);
begin
  for i: 0..DEPTH-2 do
    if i + 1 < link.count then
      link.rate[i] := link.rate[i + 1];
    end;
  end;
  link.count := link.count - 1;
  undefine link.rate[link.count];
end;

-- descriptor FIFO and output queue of E

procedure pop_descriptor();
begin
  for i: 0..DEFAULT_LIMIT-2 do
    if i + 1 < e_fifo.count then
      e_fifo.entry[i] := e_fifo.entry[i + 1];
    end;
  end;
  e_fifo.count := e_fifo.count - 1;
  undefine e_fifo.entry[e_fifo.count];
end;

procedure pop_queue();
begin
  for i: 0..QUEUE_DEPTH-1 do
    if i + 1 < e_queue.count then
      e_queue.entry[i] := e_queue.entry[i + 1];
    end;
  end;
  e_queue.count := e_queue.count - 1;
  undefine e_queue.entry[e_queue.count];
end;

procedure clear_e_cells();
begin
  e_fifo.count := 0;
  undefine e_fifo.entry;
  e_queue.count := 0;
  undefine e_queue.entry;
end;

-- a slot is held from acceptance to the select, or to the staging of a bad cell
function e_held(): count_t;
begin
  return e_fifo.count + e_queue.count;
end;

-- a bad head is always staged, a good one needs room in the queue
function e_can_stage(): boolean;
begin
  return e_fifo.count > 0 & (e_fifo.entry[0].bad | e_queue.count < QUEUE_DEPTH);
end;

-- status seen by software

function e_owes_credit(): boolean;
begin
  return e_core = RUNNING & e_held() + e_upstream < e_limit;
end;

function d_owes_credit(): boolean;
begin
  return d_held + d_upstream < configured_limit;
end;

-- a beat that U sent lands within the 16 quiet cycles
function u_drained(): boolean;
begin
  return u_hold & !u_switching & u_to_e.count = 0 & e_to_u.count = 0;
end;

function e_drained(): boolean;
begin
  return e_hold & e_core = RUNNING & u_to_e.count = 0 & d_to_e.count = 0
         & (!DRAINED_NEEDS_CREDITS_RETURNED | !e_owes_credit())
         & (!DRAINED_NEEDS_STAGING_STILL | !e_can_stage());
end;

-- a pulse that D sent lands within the 16 quiet cycles, long before the next register access
function d_drained(): boolean;
begin
  return d_hold & e_to_d.count = 0 & d_to_e.count = 0
         & (!DRAINED_NEEDS_CREDITS_RETURNED | !d_owes_credit());
end;

procedure check_order(seq: seq_t);
begin
  if seq < d_expected then
    error "cell duplicated or reordered";
  end;
  if seq > d_expected & seq > lost_below then
    error "cell lost outside a reset";
  end;
  d_expected := seq + 1;
end;

-- every link runs at one limit, written on both sides
ruleset limit: 1..DEFAULT_LIMIT do
  startstate "power on"
  begin
    configured_limit := limit;

    u_next := 0;
    u_bad_left := 1;
    u_credits := limit;
    u_hold := false;
    u_rate := 0;
    u_switching := false;
    u_to_e.count := 0;
    undefine u_to_e.entry;
    e_to_u.count := 0;
    undefine e_to_u.rate;

    e_core := RUNNING;
    e_hold := false;
    e_rate := 0;
    e_switching := false;
    e_limit := limit;
    e_downstream_limit := limit;
    clear_e_cells();
    e_upstream := limit;
    e_downstream := limit;
    e_to_d.count := 0;
    undefine e_to_d.entry;
    d_to_e.count := 0;
    undefine d_to_e.rate;

    d_hold := false;
    d_rate := 0;
    d_switching := false;
    d_held := 0;
    d_upstream := limit;
    d_expected := 0;

    software := IDLE;
    undefine switch_commanded;
    undefine target_rate;
    switches_left := 1;
    resets_left := 1;
    lost_below := 0;
    after_reset := false;
  end;
end;

-- upstream element U

rule "U sends a cell"
  !u_hold & !u_switching & u_next < CELLS & u_credits >= 1 & u_to_e.count < DEPTH
==>
begin
  push_cell(u_to_e, u_next, u_rate);
  u_next := u_next + 1;
  u_credits := u_credits - 1;
end;

rule "U sends a bad cell"
  !u_hold & !u_switching & u_bad_left > 0 & u_credits >= 1 & u_to_e.count < DEPTH
==>
begin
  push_bad_cell(u_to_e, u_rate);
  u_bad_left := 0;
  u_credits := u_credits - 1;
end;

rule "U takes a credit pulse"
  e_to_u.count > 0
==>
begin
  if u_switching then
    error "credit pulse reached U while its clock was stopped";
  end;
  if e_to_u.rate[0] != u_rate then
    error "credit pulse crossed a link at two rates";
  end;
  if u_credits = configured_limit then
    if !after_reset then
      error "credit pulse beyond the downstream credit limit";
    end;
  else
    u_credits := u_credits + 1;
  end;
  pop_credit(e_to_u);
end;

-- element E

rule "E takes a cell"
  u_to_e.count > 0
==>
begin
  if e_core = WAIT_MARKER then
    error "cell reached E before it started";
  end;
  if e_core = RUNNING then
    if e_switching then
      error "cell reached E while its clock was stopped";
    end;
    if u_to_e.entry[0].rate != e_rate then
      error "cell crossed a link at two rates";
    end;
    if e_upstream = 0 then
      error "credit violation at E";
    end;
    assert e_held() < e_limit "slot overrun at E";
    e_fifo.entry[e_fifo.count].bad := u_to_e.entry[0].bad;
    if !u_to_e.entry[0].bad then
      e_fifo.entry[e_fifo.count].seq := u_to_e.entry[0].seq;
    end;
    e_fifo.count := e_fifo.count + 1;
    e_upstream := e_upstream - 1;
  elsif !u_to_e.entry[0].bad then
    lost_below := u_to_e.entry[0].seq + 1;
  end;
  pop_cell(u_to_e);
end;

-- staging goes on under hold
rule "E stages its FIFO head"
  e_core = RUNNING & !e_switching & e_can_stage()
==>
begin
  if !e_fifo.entry[0].bad then
    e_queue.entry[e_queue.count] := e_fifo.entry[0].seq;
    e_queue.count := e_queue.count + 1;
  end;
  pop_descriptor();
end;

rule "E sends a cell"
  e_core = RUNNING & !e_switching & !e_hold & e_queue.count > 0 & e_downstream > 0 & e_to_d.count < DEPTH
==>
begin
  push_cell(e_to_d, e_queue.entry[0], e_rate);
  pop_queue();
  e_downstream := e_downstream - 1;
end;

rule "E returns a credit"
  e_owes_credit() & !e_switching & e_to_u.count < DEPTH
==>
begin
  push_credit(e_to_u, e_rate);
  e_upstream := e_upstream + 1;
end;

rule "E takes a credit pulse"
  d_to_e.count > 0
==>
begin
  if e_core != IN_RESET then
    if e_switching then
      error "credit pulse reached E while its clock was stopped";
    end;
    if d_to_e.rate[0] != e_rate then
      error "credit pulse crossed a link at two rates";
    end;
    if e_downstream = e_downstream_limit then
      if !after_reset then
        error "credit pulse beyond the downstream credit limit";
      end;
    else
      e_downstream := e_downstream + 1;
    end;
  end;
  pop_credit(d_to_e);
end;

rule "E sees the slot marker"
  e_core = WAIT_MARKER
==>
begin
  e_core := RUNNING;
end;

-- downstream element D

rule "D takes a cell"
  e_to_d.count > 0
==>
begin
  if d_switching then
    error "cell reached D while its clock was stopped";
  end;
  if e_to_d.entry[0].rate != d_rate then
    error "cell crossed a link at two rates";
  end;
  if d_upstream = 0 then
    error "credit violation at D";
  end;
  d_upstream := d_upstream - 1;
  if e_to_d.entry[0].cut then
    if e_to_d.entry[0].seq >= lost_below then
      error "cell cut outside a reset";
    end;
  else
    assert d_held < configured_limit "slot overrun at D";
    d_held := d_held + 1;
    check_order(e_to_d.entry[0].seq);
  end;
  pop_cell(e_to_d);
end;

rule "D sends a cell on"
  !d_hold & !d_switching & d_held > 0
==>
begin
  d_held := d_held - 1;
end;

rule "D returns a credit"
  d_owes_credit() & !d_switching & d_to_e.count < DEPTH
==>
begin
  push_credit(d_to_e, d_rate);
  d_upstream := d_upstream + 1;
end;

-- rate switch, fabric sequence

rule "software holds the fabric for a switch"
  software = IDLE & switches_left > 0
==>
begin
  u_hold := true;
  e_hold := true;
  d_hold := true;
  target_rate := 1 - e_rate;
  for i: 0..2 do
    switch_commanded[i] := false;
  end;
  software := SWITCH_DRAIN;
end;

rule "software sees the fabric drained"
  software = SWITCH_DRAIN & u_drained() & e_drained() & d_drained()
==>
begin
  software := SWITCH_COMMAND;
end;

ruleset element: 0..2 do
  rule "software writes the switch command"
    software = SWITCH_COMMAND & !switch_commanded[element]
  ==>
  begin
    switch_commanded[element] := true;
    switch (element)
      case 0: u_switching := true;
      case 1: e_switching := true;
      else d_switching := true;
    end;
    if switch_commanded[0] & switch_commanded[1] & switch_commanded[2] then
      software := SWITCH_WAIT;
    end;
  end;
end;

rule "U clock mux completes"
  u_switching
==>
begin
  u_rate := target_rate;
  u_switching := false;
end;

rule "E clock mux completes"
  e_switching
==>
begin
  e_rate := target_rate;
  e_switching := false;
end;

rule "D clock mux completes"
  d_switching
==>
begin
  d_rate := target_rate;
  d_switching := false;
end;

rule "software clears hold after the switch"
  software = SWITCH_WAIT & !u_switching & !e_switching & !d_switching
==>
begin
  u_hold := false;
  e_hold := false;
  d_hold := false;
  undefine switch_commanded;
  undefine target_rate;
  switches_left := 0;
  software := IDLE;
end;

-- lone core reset of E, fabric sequence

ruleset cut: boolean do
  rule "core reset of E alone"
    software = IDLE & resets_left > 0 & (!cut | e_to_d.count > 0)
  ==>
  begin
    e_core := IN_RESET;
    e_hold := false;
    e_limit := DEFAULT_LIMIT;
    e_downstream_limit := DEFAULT_LIMIT;
    clear_e_cells();
    e_upstream := 0;
    e_downstream := 0;
    if cut then
      e_to_d.entry[e_to_d.count - 1].cut := true;
    end;
    lost_below := u_next;
    after_reset := true;
    software := RESET_HOLD;
  end;
end;

rule "software holds the neighbors"
  software = RESET_HOLD
==>
begin
  u_hold := true;
  d_hold := true;
  software := RESET_DRAIN;
end;

rule "software releases the reset"
  software = RESET_DRAIN & u_drained() & d_drained()
==>
begin
  e_core := WAIT_MARKER;
  software := RESET_WAIT_START;
end;

rule "software resynchronizes D"
  software = RESET_WAIT_START & e_core = RUNNING
==>
begin
  d_upstream := 0;
  software := RESET_CONFIGURE;
end;

rule "software writes the limits of E"
  software = RESET_CONFIGURE
==>
begin
  e_limit := configured_limit;
  e_downstream_limit := configured_limit;
  if RESYNC_AFTER_CONFIGURATION then
    software := RESET_RESYNC;
  else
    software := RESET_WAIT_CREDITS;
  end;
end;

rule "software resynchronizes E"
  software = RESET_RESYNC & !e_owes_credit() & e_to_u.count = 0
==>
begin
  e_upstream := 0;
  software := RESET_WAIT_CREDITS;
end;

rule "software sees every credit returned and clears hold"
  software = RESET_WAIT_CREDITS
  & e_held() + e_upstream = e_limit & d_held + d_upstream = configured_limit
  & e_to_u.count = 0 & d_to_e.count = 0
==>
begin
  u_hold := false;
  d_hold := false;
  after_reset := false;
  resets_left := 0;
  software := IDLE;
end;

-- every cell delivered or lost in the reset, every credit back
rule "run complete"
  software = IDLE & u_next = CELLS & u_bad_left = 0 & d_held = 0 & e_held() = 0
  & u_to_e.count = 0 & e_to_d.count = 0 & e_to_u.count = 0 & d_to_e.count = 0
  & (d_expected = CELLS | lost_below = CELLS)
  & u_credits = configured_limit & e_downstream = configured_limit
  & e_upstream = e_limit & d_upstream = configured_limit
==>
begin
end;

invariant "slots at E cover the credits of U"
  e_core != RUNNING | after_reset | u_credits + e_to_u.count + u_to_e.count + e_held() <= e_limit;

invariant "slots at D cover the credits of E"
  after_reset | e_downstream + d_to_e.count + e_to_d.count + d_held <= configured_limit;

invariant "credits conserved on the link into E"
  e_core != RUNNING | after_reset | e_switching | u_switching
  | u_credits + u_to_e.count + e_to_u.count = e_upstream;

invariant "credits conserved on the link into D"
  after_reset | e_downstream + d_to_e.count + e_to_d.count = d_upstream;
