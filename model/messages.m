const
  CORES: 3;
  LINES: 2;
  WAYS: 1;
  ENTRIES: 2;
  BEATS: 2;
  WORD_BEAT: 1;
  REQUESTS: 5;
  STORES: 3;
  PORT_DEPTH: 2;
  BUS_DEPTH: 2;
  -- with two waiting responses a FILL beat can overtake both and a copy
  -- goes back to an older word, which the bank's timing rules out
  QUEUE_DEPTH: 1;
  REPLAY_DEPTH: 2;
  THRESHOLD_MAX: 2;

type
  core_t: scalarset(CORES);
  line_t: scalarset(LINES);
  entry_t: scalarset(ENTRIES);
  way_t: 0..WAYS-1;
  beat_t: 0..BEATS-1;
  value_t: 0..STORES;

  request_op_t: enum { READ, STORE, EVICT, BARRIER };
  request_t: record
    op: request_op_t;
    line: line_t;
    value: value_t;
  end;
  port_t: record
    count: 0..PORT_DEPTH;
    slot: array[0..PORT_DEPTH-1] of request_t;
  end;

  response_op_t: enum { FILL, UPDATE, INVALIDATE };
  response_t: record
    op: response_op_t;
    line: line_t;
    beat: beat_t;
    value: value_t;
    has_writer: boolean;
    writer: core_t;
  end;
  bus_t: record
    count: 0..BUS_DEPTH;
    slot: array[0..BUS_DEPTH-1] of response_t;
  end;
  queued_t: record
    response: response_t;
    dest: array[core_t] of boolean;
  end;
  queue_t: record
    count: 0..QUEUE_DEPTH;
    slot: array[0..QUEUE_DEPTH-1] of queued_t;
  end;

  way_state_t: record
    valid: boolean;
    line: line_t;
    sharers: array[core_t] of boolean;
    writer: core_t;
    count: 0..THRESHOLD_MAX;
  end;

  entry_use_t: enum { FREE, RESERVED, BUSY };
  entry_state_t: record
    use: entry_use_t;
    line: line_t;
    waiters: array[core_t] of boolean;
    data: value_t;
    sent: 0..BEATS;
  end;

  replay_slot_t: record
    core: core_t;
    line: line_t;
    entry: entry_t;
  end;
  replay_t: record
    count: 0..REPLAY_DEPTH;
    slot: array[0..REPLAY_DEPTH-1] of replay_slot_t;
  end;

  l1_state_t: enum { INVALID, PENDING, FILLING, VALID };
  l1_line_t: record
    state: l1_state_t;
    word_ok: boolean;
    value: value_t;
  end;

var
  threshold: 0..THRESHOLD_MAX;
  port: array[core_t] of port_t;
  barrier_wait: array[core_t] of boolean;
  dir: array[way_t] of way_state_t;
  pft: array[entry_t] of entry_state_t;
  replay: replay_t;
  replay_go: boolean;
  queue: queue_t;
  l2_mem: array[line_t] of value_t;
  bus: array[core_t] of bus_t;
  l1: array[core_t] of array[line_t] of l1_line_t;

  -- ghost state for the checks
  crossed: array[core_t] of array[line_t] of boolean;
  requests: 0..REQUESTS;
  issued: 0..STORES;
  ordered: 0..STORES;
  rank: array[value_t] of 0..STORES;
  latest: array[line_t] of value_t;

-- queues

procedure port_pop(c: core_t);
begin
  for i: 0..PORT_DEPTH-2 do
    port[c].slot[i] := port[c].slot[i+1];
  end;
  undefine port[c].slot[PORT_DEPTH-1];
  port[c].count := port[c].count - 1;
end;

procedure port_push(c: core_t; op: request_op_t; l: line_t; v: value_t);
begin
  alias s: port[c].slot[port[c].count] do
    s.op := op;
    s.line := l;
    if op = STORE then
      s.value := v;
    end;
  end;
  port[c].count := port[c].count + 1;
  requests := requests + 1;
end;

procedure bus_push(c: core_t; r: response_t);
begin
  assert bus[c].count < BUS_DEPTH "model bus depth exceeded";
  bus[c].slot[bus[c].count] := r;
  bus[c].count := bus[c].count + 1;
end;

procedure bus_pop(c: core_t);
begin
  for i: 0..BUS_DEPTH-2 do
    bus[c].slot[i] := bus[c].slot[i+1];
  end;
  undefine bus[c].slot[BUS_DEPTH-1];
  bus[c].count := bus[c].count - 1;
end;

procedure queue_push(r: response_t; dest: array[core_t] of boolean);
begin
  assert queue.count < QUEUE_DEPTH "model response queue depth exceeded";
  queue.slot[queue.count].response := r;
  queue.slot[queue.count].dest := dest;
  queue.count := queue.count + 1;
end;

procedure queue_pop();
begin
  for i: 0..QUEUE_DEPTH-1 do
    if i + 1 < QUEUE_DEPTH then
      queue.slot[i] := queue.slot[i+1];
    end;
  end;
  undefine queue.slot[QUEUE_DEPTH-1];
  queue.count := queue.count - 1;
end;

procedure replay_pop();
begin
  for i: 0..REPLAY_DEPTH-2 do
    replay.slot[i] := replay.slot[i+1];
  end;
  undefine replay.slot[REPLAY_DEPTH-1];
  replay.count := replay.count - 1;
end;

-- lookups

function buses_have_room(): boolean;
begin
  return forall c: core_t do bus[c].count < BUS_DEPTH end;
end;

function in_flight_to(c: core_t; l: line_t): boolean;
begin
  return (exists i: 0..BUS_DEPTH-1 do i < bus[c].count & bus[c].slot[i].line = l end)
       | (exists i: 0..QUEUE_DEPTH-1 do
            i < queue.count & queue.slot[i].dest[c] & queue.slot[i].response.line = l
          end);
end;

function evict_queued(c: core_t; l: line_t): boolean;
begin
  return exists i: 0..PORT_DEPTH-1 do
    i < port[c].count & port[c].slot[i].op = EVICT & port[c].slot[i].line = l
  end;
end;

function free_entry_exists(): boolean;
begin
  return exists e: entry_t do pft[e].use = FREE end;
end;

function busy_for(e: entry_t; l: line_t): boolean;
begin
  return pft[e].use = BUSY & pft[e].line = l;
end;

function fill_in_flight(l: line_t): boolean;
begin
  return exists e: entry_t do busy_for(e, l) end;
end;

function fill_started(l: line_t): boolean;
begin
  return exists e: entry_t do busy_for(e, l) & pft[e].sent > 0 end;
end;

function unstarted_waiter(c: core_t; l: line_t): boolean;
begin
  return exists e: entry_t do busy_for(e, l) & pft[e].sent = 0 & pft[e].waiters[c] end;
end;

function tracked(l: line_t): boolean;
begin
  return exists w: way_t do dir[w].valid & dir[w].line = l end;
end;

function sharer(c: core_t; l: line_t): boolean;
begin
  return exists w: way_t do dir[w].valid & dir[w].line = l & dir[w].sharers[c] end;
end;

function pinned(w: way_t): boolean;
begin
  return dir[w].valid & fill_in_flight(dir[w].line);
end;

function set_pinned(): boolean;
begin
  return forall w: way_t do pinned(w) end;
end;

procedure untrack_if_empty(w: way_t);
begin
  if forall c: core_t do !dir[w].sharers[c] end then
    assert !fill_in_flight(dir[w].line) "line untracked with a fill in flight";
    undefine dir[w];
    dir[w].valid := false;
  end;
end;

-- every copy must take the stores to one word in bank order
procedure apply_word(c: core_t; l: line_t; v: value_t);
begin
  alias x: l1[c][l] do
    if x.word_ok then
      assert rank[v] >= rank[x.value] "store applied out of bank order";
    end;
    x.value := v;
    x.word_ok := true;
  end;
end;

procedure l1_drop(c: core_t; l: line_t);
begin
  l1[c][l].state := INVALID;
  l1[c][l].word_ok := false;
  undefine l1[c][l].value;
end;

-- bank: READ

procedure serve_read(c: core_t; l: line_t; e: entry_t);
var hit: boolean;
var found: boolean;
var way: way_t;
var victim: response_t;
var attached: boolean;
begin
  hit := false;
  for w: way_t do
    if dir[w].valid & dir[w].line = l then
      hit := true;
      way := w;
    end;
  end;

  -- way allocation, invalid way first
  if !hit then
    assert !set_pinned() "READ served with its set pinned";
    found := false;
    for w: way_t do
      if !found & !dir[w].valid then
        way := w;
        found := true;
      end;
    end;
    for w: way_t do
      if !found & !pinned(w) then
        way := w;
        found := true;
      end;
    end;
    if dir[way].valid then
      victim.op := INVALIDATE;
      victim.line := dir[way].line;
      victim.has_writer := false;
      queue_push(victim, dir[way].sharers);
    end;
    undefine dir[way];
    dir[way].valid := true;
    dir[way].line := l;
    for d: core_t do
      dir[way].sharers[d] := false;
    end;
  end;

  dir[way].sharers[c] := true;
  dir[way].count := 0;
  undefine dir[way].writer;

  -- attach to an unstarted fill, else allocate
  attached := false;
  for f: entry_t do
    if !attached & busy_for(f, l) & pft[f].sent = 0 then
      pft[f].waiters[c] := true;
      attached := true;
    end;
  end;
  if attached then
    undefine pft[e];
    pft[e].use := FREE;
  else
    if fill_in_flight(l) then
      cover "two fills of one line in flight" true;
    end;
    -- L2 answers as of the READ's place in its queue
    undefine pft[e];
    pft[e].use := BUSY;
    pft[e].line := l;
    for d: core_t do
      pft[e].waiters[d] := (d = c);
    end;
    pft[e].data := l2_mem[l];
    pft[e].sent := 0;
  end;
end;

procedure take_read(c: core_t; l: line_t);
var e: entry_t;
begin
  for f: entry_t do
    if pft[f].use = FREE then
      e := f;
    end;
  end;

  if !tracked(l) & set_pinned() then
    assert replay.count < REPLAY_DEPTH "replay queue overflow";
    pft[e].use := RESERVED;
    replay.slot[replay.count].core := c;
    replay.slot[replay.count].line := l;
    replay.slot[replay.count].entry := e;
    replay.count := replay.count + 1;
    replay_go := false;
    cover "READ waits in the replay queue" true;
  else
    serve_read(c, l, e);
  end;
end;

-- bank: STORE

procedure take_store(c: core_t; l: line_t; v: value_t);
var hit: boolean;
var way: way_t;
var response: response_t;
var dest: array[core_t] of boolean;
var invalidate: boolean;
begin
  ordered := ordered + 1;
  rank[v] := ordered;
  latest[l] := v;
  l2_mem[l] := v;

  for e: entry_t do
    if busy_for(e, l) then
      pft[e].data := v;
      if pft[e].sent > 0 then
        cover "STORE merged after the FILL started" true;
      end;
    end;
  end;

  hit := false;
  for w: way_t do
    if dir[w].valid & dir[w].line = l then
      hit := true;
      way := w;
    end;
  end;

  response.op := UPDATE;
  response.line := l;
  response.value := v;
  response.has_writer := true;
  response.writer := c;

  if hit then
    if dir[way].count > 0 & dir[way].writer = c then
      if dir[way].count < THRESHOLD_MAX then
        dir[way].count := dir[way].count + 1;
      end;
    else
      dir[way].writer := c;
      dir[way].count := 1;
    end;

    invalidate := threshold != 0 & dir[way].count >= threshold & !fill_started(l);
    if invalidate then
      response.op := INVALIDATE;
      cover "STORE switches the line to invalidation" true;
    end;

    for d: core_t do
      dest[d] := (dir[way].sharers[d] | d = c) & !unstarted_waiter(d, l);
    end;
    queue_push(response, dest);

    if invalidate then
      for d: core_t do
        if d != c & !unstarted_waiter(d, l) then
          dir[way].sharers[d] := false;
        end;
      end;
      untrack_if_empty(way);
    end;
  else
    assert !fill_in_flight(l) "fill in flight for an untracked line";
    for d: core_t do
      dest[d] := (d = c);
    end;
    queue_push(response, dest);
  end;
end;

-- bank: EVICT

procedure take_evict(c: core_t; l: line_t);
begin
  if sharer(c, l) then
    for w: way_t do
      if dir[w].valid & dir[w].line = l then
        dir[w].sharers[c] := false;
        untrack_if_empty(w);
      end;
    end;
  else
    cover "EVICT finds the core gone" true;
  end;
  if in_flight_to(c, l) then
    crossed[c][l] := true;
  end;
end;

-- start state, one per threshold

ruleset t: 0..THRESHOLD_MAX do
  startstate "threshold"
  begin
    threshold := t;

    for c: core_t do
      port[c].count := 0;
      undefine port[c].slot;
      barrier_wait[c] := false;
      bus[c].count := 0;
      undefine bus[c].slot;
      for l: line_t do
        l1[c][l].state := INVALID;
        l1[c][l].word_ok := false;
        undefine l1[c][l].value;
        crossed[c][l] := false;
      end;
    end;

    for w: way_t do
      undefine dir[w];
      dir[w].valid := false;
    end;
    for e: entry_t do
      undefine pft[e];
      pft[e].use := FREE;
    end;
    replay.count := 0;
    undefine replay.slot;
    replay_go := false;
    queue.count := 0;
    undefine queue.slot;

    for l: line_t do
      l2_mem[l] := 0;
      latest[l] := 0;
    end;
    requests := 0;
    issued := 0;
    ordered := 0;
    for v: value_t do
      rank[v] := 0;
    end;
  end;
end;

-- cores

ruleset c: core_t do
  ruleset l: line_t do
    rule "core READ"
      requests < REQUESTS & port[c].count < PORT_DEPTH & !barrier_wait[c]
      & l1[c][l].state = INVALID
    ==>
    begin
      port_push(c, READ, l, 0);
      l1[c][l].state := PENDING;
    end;

    rule "core STORE"
      requests < REQUESTS & port[c].count < PORT_DEPTH & !barrier_wait[c]
      & issued < STORES
    ==>
    begin
      issued := issued + 1;
      port_push(c, STORE, l, issued);
    end;

    rule "core EVICT"
      requests < REQUESTS & port[c].count < PORT_DEPTH & !barrier_wait[c]
      & l1[c][l].state = VALID
    ==>
    begin
      port_push(c, EVICT, l, 0);
      l1_drop(c, l);
    end;
  end;

  rule "core BARRIER"
    requests < REQUESTS & port[c].count < PORT_DEPTH & !barrier_wait[c]
  ==>
  begin
    port[c].slot[port[c].count].op := BARRIER;
    port[c].count := port[c].count + 1;
    requests := requests + 1;
    barrier_wait[c] := true;
  end;

  rule "barrier ack"
    port[c].count > 0 & port[c].slot[0].op = BARRIER
    & forall i: 0..QUEUE_DEPTH-1 do
        i < queue.count -> !(queue.slot[i].response.has_writer & queue.slot[i].response.writer = c)
      end
  ==>
  begin
    port_pop(c);
    barrier_wait[c] := false;
  end;

  rule "bank takes request"
    port[c].count > 0 & port[c].slot[0].op != BARRIER & replay.count = 0
    & queue.count < QUEUE_DEPTH
    & (port[c].slot[0].op != READ | free_entry_exists())
  ==>
  var r: request_t;
  begin
    r := port[c].slot[0];
    port_pop(c);
    switch r.op
      case READ:
        take_read(c, r.line);
      case STORE:
        take_store(c, r.line, r.value);
      case EVICT:
        take_evict(c, r.line);
    endswitch;
  end;

  rule "L1 receives"
    bus[c].count > 0
  ==>
  var m: response_t;
  begin
    m := bus[c].slot[0];
    bus_pop(c);
    alias x: l1[c][m.line] do
      switch m.op
        case FILL:
          assert (x.state = PENDING & m.beat = 0) | (x.state = FILLING & m.beat > 0)
            "FILL beat to a core that is not filling the line";
          x.state := FILLING;
          if m.beat = WORD_BEAT then
            apply_word(c, m.line, m.value);
          end;
          if m.beat = BEATS - 1 then
            x.state := VALID;
          end;

        case UPDATE:
          if x.state = VALID | x.state = FILLING then
            apply_word(c, m.line, m.value);
          else
            assert m.writer = c | crossed[c][m.line] | evict_queued(c, m.line)
              "UPDATE to a core that is neither sharer nor writer";
          end;

        case INVALIDATE:
          if m.has_writer & m.writer = c then
            if x.state = VALID | x.state = FILLING then
              apply_word(c, m.line, m.value);
            end;
          elsif x.state = VALID then
            l1_drop(c, m.line);
          else
            assert x.state != FILLING "INVALIDATE reaches a line being filled";
            assert crossed[c][m.line] | evict_queued(c, m.line)
              "INVALIDATE to a core that does not hold the line";
          end;
      endswitch;
    end;
    if !in_flight_to(c, m.line) then
      crossed[c][m.line] := false;
    end;
  end;
end;

-- bank: responses, replay and FILL beats

-- UPDATE and INVALIDATE leave in decision order, FILL beats may pass them
rule "response leaves"
  queue.count > 0 & buses_have_room()
==>
begin
  for d: core_t do
    if queue.slot[0].dest[d] then
      bus_push(d, queue.slot[0].response);
    end;
  end;
  queue_pop();
end;

rule "replay retry"
  replay.count > 0 & replay_go & queue.count < QUEUE_DEPTH
==>
var s: replay_slot_t;
begin
  s := replay.slot[0];
  if !tracked(s.line) & set_pinned() then
    replay_go := false;
  else
    replay_pop();
    serve_read(s.core, s.line, s.entry);
    if replay.count = 0 then
      replay_go := false;
    end;
  end;
end;

ruleset e: entry_t do
  rule "FILL beat leaves"
    pft[e].use = BUSY & buses_have_room()
  ==>
  var m: response_t;
  begin
    m.op := FILL;
    m.line := pft[e].line;
    m.beat := pft[e].sent;
    m.has_writer := false;
    if pft[e].sent = WORD_BEAT then
      assert pft[e].data = latest[pft[e].line] "FILL carries a word older than the bank's latest";
      m.value := pft[e].data;
    end;
    for d: core_t do
      if pft[e].waiters[d] then
        bus_push(d, m);
      end;
    end;

    pft[e].sent := pft[e].sent + 1;
    if pft[e].sent = BEATS then
      undefine pft[e];
      pft[e].use := FREE;
      if replay.count > 0 then
        replay_go := true;
      end;
    end;
  end;
end;

-- properties

function drops(c: core_t; l: line_t; r: response_t): boolean;
begin
  return r.line = l & r.op = INVALIDATE & !(r.has_writer & r.writer = c);
end;

function drop_in_flight(c: core_t; l: line_t): boolean;
begin
  return (exists i: 0..BUS_DEPTH-1 do i < bus[c].count & drops(c, l, bus[c].slot[i]) end)
       | (exists i: 0..QUEUE_DEPTH-1 do
            i < queue.count & queue.slot[i].dest[c] & drops(c, l, queue.slot[i].response)
          end);
end;

function read_on_way(c: core_t; l: line_t): boolean;
begin
  return (exists i: 0..PORT_DEPTH-1 do
            i < port[c].count & port[c].slot[i].op = READ & port[c].slot[i].line = l
          end)
       | (exists i: 0..REPLAY_DEPTH-1 do
            i < replay.count & replay.slot[i].core = c & replay.slot[i].line = l
          end)
       | (exists e: entry_t do busy_for(e, l) & pft[e].waiters[c] end)
       | (exists i: 0..BUS_DEPTH-1 do
            i < bus[c].count & bus[c].slot[i].op = FILL & bus[c].slot[i].line = l
          end);
end;

function quiet(): boolean;
begin
  return replay.count = 0 & queue.count = 0
       & (forall c: core_t do port[c].count = 0 & bus[c].count = 0 end)
       & (forall e: entry_t do pft[e].use = FREE end);
end;

function settled(): boolean;
begin
  return quiet() & forall c: core_t do
    !barrier_wait[c]
    & forall l: line_t do l1[c][l].state = INVALID | l1[c][l].state = VALID end
  end;
end;

invariant "every held line is tracked or being dropped"
  forall c: core_t do forall l: line_t do
    (l1[c][l].state = VALID | l1[c][l].state = FILLING)
    -> (sharer(c, l) | drop_in_flight(c, l))
  end end;

invariant "every outstanding READ is in the home or on the bus"
  forall c: core_t do forall l: line_t do
    (l1[c][l].state = PENDING | l1[c][l].state = FILLING) -> read_on_way(c, l)
  end end;

invariant "waiters are sharers"
  forall e: entry_t do forall c: core_t do
    (pft[e].use = BUSY & pft[e].waiters[c]) -> sharer(c, pft[e].line)
  end end;

invariant "one way per line"
  forall v: way_t do forall w: way_t do
    (v != w & dir[v].valid & dir[w].valid) -> dir[v].line != dir[w].line
  end end;

invariant "copies equal the last ordered value at quiescence"
  quiet() ->
    forall l: line_t do
      l2_mem[l] = latest[l]
      & forall c: core_t do l1[c][l].state = VALID -> l1[c][l].value = latest[l] end
    end;

-- the request budget ends every path, so a state with no rule enabled
-- other than this one is a deadlock
rule "settled"
  settled()
==>
begin
end;
