const
  CORES: 3;
  LINES: 2;
  WAYS: 1;
  ENTRIES: 2;
  BEATS: 2;
  REPLAY_DEPTH: 2;
  L2_LATENCY: 2;
  GUARD: 2;
  WAIT_LIMIT: 30;

type
  core_t: 0..CORES-1;
  line_t: 0..LINES-1;
  way_t: 0..WAYS-1;
  entry_t: 0..ENTRIES-1;
  beat_t: 0..BEATS-1;
  op_t: enum { NONE, READ, STORE, EVICT };

  word_t: record
    valid: boolean;
    line: line_t;
    sharers: array[core_t] of boolean;
  end;
  set_t: array[way_t] of word_t;

  lookup_t: record
    match: array[entry_t] of boolean;
    started: array[entry_t] of boolean;
  end;

  stage_t: record
    valid: boolean;
    core: core_t;
    op: op_t;
    line: line_t;
    replayed: boolean;
    entry: entry_t;
    watched: boolean;
    set: set_t;
    lookup: lookup_t;
  end;

  entry_use_t: enum { FREE, RESERVED, BUSY };
  entry_state_t: record
    use: entry_use_t;
    line: line_t;
    waiters: array[core_t] of boolean;
    beat_in: array[beat_t] of boolean;
    l2_age: 0..L2_LATENCY;
    sent: 0..BEATS;
  end;

  replay_t: record
    count: 0..REPLAY_DEPTH;
    slot: array[0..REPLAY_DEPTH-1] of stage_t;
  end;

  watch_t: enum { IDLE, IN_PIPE, IN_ENTRY };

var
  phase: 0..1;
  g: stage_t;
  x: stage_t;
  r: stage_t;
  t: stage_t;
  e: stage_t;
  dir: set_t;
  pft: array[entry_t] of entry_state_t;
  replay: replay_t;
  replay_go: boolean;
  active: 0..ENTRIES;
  fill_denied: boolean;
  blocked: 0..GUARD;
  withhold: boolean;

  -- ghost state for the checks
  outstanding: 0..8;
  watch: watch_t;
  watch_entry: entry_t;
  watch_age: 0..WAIT_LIMIT;

-- helpers

procedure clear_stage(var s: stage_t);
begin
  undefine s;
  s.valid := false;
end;

function is_read(s: stage_t): boolean;
begin
  return s.valid & s.op = READ & !s.replayed;
end;

function matches(s: stage_t; l: line_t): boolean;
begin
  return s.valid & (s.op = READ | s.op = STORE) & s.line = l;
end;

-- start and free wait while a request that matched the entry is in R, T or E
function held(f: entry_t): boolean;
begin
  return matches(r, pft[f].line) | matches(t, pft[f].line) | matches(e, pft[f].line);
end;

function free_entries(): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for f: entry_t do
    if pft[f].use = FREE then
      n := n + 1;
    end;
  end;
  return n;
end;

function reads_in_flight(): 0..5;
var n: 0..5;
begin
  n := 0;
  if is_read(g) then n := n + 1; end;
  if is_read(x) then n := n + 1; end;
  if is_read(r) then n := n + 1; end;
  if is_read(t) then n := n + 1; end;
  if is_read(e) then n := n + 1; end;
  return n;
end;

-- the L1 reads a line it is not already waiting for and evicts only a line
-- it holds
function waiting(c: core_t; l: line_t): boolean;
begin
  return (g.valid & g.op = READ & g.core = c & g.line = l)
       | (x.valid & x.op = READ & x.core = c & x.line = l)
       | (r.valid & r.op = READ & r.core = c & r.line = l)
       | (t.valid & t.op = READ & t.core = c & t.line = l)
       | (e.valid & e.op = READ & e.core = c & e.line = l)
       | (exists i: 0..REPLAY_DEPTH-1 do
            i < replay.count & replay.slot[i].core = c & replay.slot[i].line = l
          end)
       | (exists f: entry_t do pft[f].use = BUSY & pft[f].line = l & pft[f].waiters[c] end);
end;

function holds(c: core_t; l: line_t): boolean;
begin
  return !waiting(c, l)
       & exists w: way_t do dir[w].valid & dir[w].line = l & dir[w].sharers[c] end;
end;

function lookup(l: line_t): lookup_t;
var k: lookup_t;
begin
  for f: entry_t do
    k.match[f] := pft[f].use = BUSY & pft[f].line = l;
    k.started[f] := k.match[f] & pft[f].sent > 0;
  end;
  return k;
end;

function same_lookup(a: lookup_t; b: lookup_t): boolean;
begin
  return forall f: entry_t do a.match[f] = b.match[f] & a.started[f] = b.started[f] end;
end;

function same_set(a: set_t; b: set_t): boolean;
begin
  return forall w: way_t do
    a[w].valid = b[w].valid
    & (a[w].valid -> (a[w].line = b[w].line
                      & forall c: core_t do a[w].sharers[c] = b[w].sharers[c] end))
  end;
end;

function all_beats_in(f: entry_t): boolean;
begin
  return forall b: beat_t do pft[f].beat_in[b] end;
end;

function pinned(s: set_t; w: way_t): boolean;
begin
  return s[w].valid & exists f: entry_t do pft[f].use = BUSY & pft[f].line = s[w].line end;
end;

-- a READ in T parks at the next edge only if its set is pinned as it stands now, because no
-- decision comes between and a completed fill only removes pins
function may_park(): boolean;
begin
  return t.valid & t.op = READ
       & !(exists w: way_t do t.set[w].valid & t.set[w].line = t.line end)
       & (forall w: way_t do pinned(t.set, w) end);
end;

procedure clear_word(var w: word_t);
begin
  undefine w;
  w.valid := false;
end;

-- E stage: decision, new directory word, PFT change, response

procedure decide(var set: set_t; var respond: boolean; var done: boolean);
var hit: boolean;
var found: boolean;
var way: way_t;
var truth: lookup_t;
var started: boolean;
var target: 0..ENTRIES;
var f: entry_t;
var retry: boolean;
begin
  retry := e.replayed;
  respond := false;
  done := true;
  set := e.set;

  truth := lookup(e.line);
  if e.op != EVICT then
    assert same_lookup(e.lookup, truth) "PFT lookup in E differs from the table";
  end;

  hit := false;
  for w: way_t do
    if set[w].valid & set[w].line = e.line then
      hit := true;
      way := w;
    end;
  end;

  switch e.op
    case READ:
      if !hit & forall w: way_t do pinned(set, w) end then
        -- every way pinned: keep an entry and wait for a fill to complete
        assert replay.count < REPLAY_DEPTH "replay queue overflow";
        if !e.replayed then
          assert free_entries() > 0 "rd_ok let a READ find the PFT full";
          found := false;
          for g: entry_t do
            if !found & pft[g].use = FREE then
              f := g;
              found := true;
            end;
          end;
          pft[f].use := RESERVED;
          e.entry := f;
          e.replayed := true;
        end;
        if retry & replay.count > 0 then
          -- a failed retry goes back to the head
          for i: 0..REPLAY_DEPTH-2 do
            replay.slot[REPLAY_DEPTH-1-i] := replay.slot[REPLAY_DEPTH-2-i];
          end;
          replay.slot[0] := e;
        else
          replay.slot[replay.count] := e;
        end;
        replay.count := replay.count + 1;
        done := false;
        cover "READ enters the replay queue" true;
        return;
      end;

      if !hit then
        found := false;
        for w: way_t do
          if !found & !set[w].valid then
            way := w;
            found := true;
          end;
        end;
        for w: way_t do
          if !found & !pinned(set, w) then
            way := w;
            found := true;
          end;
        end;
        if set[way].valid then
          respond := true;
        end;
        clear_word(set[way]);
        set[way].valid := true;
        set[way].line := e.line;
        for c: core_t do
          set[way].sharers[c] := false;
        end;
      end;
      set[way].sharers[e.core] := true;

      target := ENTRIES;
      for g: entry_t do
        if e.lookup.match[g] & !e.lookup.started[g] then
          target := g;
        end;
      end;
      if target != ENTRIES then
        pft[target].waiters[e.core] := true;
        if e.replayed then
          undefine pft[e.entry];
          pft[e.entry].use := FREE;
        end;
        f := target;
        cover "READ attaches to a waiting fill" true;
      else
        if exists g: entry_t do e.lookup.match[g] end then
          cover "second fill of one line" true;
        end;
        if e.replayed then
          f := e.entry;
        else
          assert free_entries() > 0 "rd_ok let a READ find the PFT full";
          found := false;
          for g: entry_t do
            if !found & pft[g].use = FREE then
              f := g;
              found := true;
            end;
          end;
        end;
        undefine pft[f];
        pft[f].use := BUSY;
        pft[f].line := e.line;
        for c: core_t do
          pft[f].waiters[c] := (c = e.core);
        end;
        for b: beat_t do
          pft[f].beat_in[b] := false;
        end;
        pft[f].l2_age := 0;
        pft[f].sent := 0;
      end;
      if e.watched then
        watch := IN_ENTRY;
        watch_entry := f;
      end;

    case STORE:
      -- merged into every entry of the line, counter at threshold 1
      respond := true;
      if hit then
        started := exists g: entry_t do e.lookup.started[g] end;
        if started then
          cover "STORE merges into a started fill" true;
        end;
        if !started then
          for c: core_t do
            if c != e.core
               & !exists g: entry_t do e.lookup.match[g] & pft[g].waiters[c] end then
              set[way].sharers[c] := false;
            end;
          end;
        end;
      end;

    case EVICT:
      if hit then
        set[way].sharers[e.core] := false;
      end;
  endswitch;

  if hit then
    if forall c: core_t do !set[way].sharers[c] end then
      assert !exists g: entry_t do pft[g].use = BUSY & pft[g].line = e.line end
        "line untracked with a fill in flight";
      clear_word(set[way]);
    end;
  end;
end;

-- start state

startstate
begin
  phase := 0;
  clear_stage(g);
  clear_stage(x);
  clear_stage(r);
  clear_stage(t);
  clear_stage(e);
  for w: way_t do
    clear_word(dir[w]);
  end;
  for f: entry_t do
    undefine pft[f];
    pft[f].use := FREE;
  end;
  replay.count := 0;
  undefine replay.slot;
  replay_go := false;
  active := ENTRIES;
  fill_denied := false;
  blocked := 0;
  withhold := false;
  outstanding := 0;
  watch := IDLE;
  undefine watch_entry;
  watch_age := 0;
end;

-- one clock edge, in which the environment picks the request granted to the
-- bank, which waits in G for one edge before it enters X, the L2 beat that
-- arrives and whether to follow a new READ

ruleset op: op_t do
ruleset c: core_t do
ruleset l: line_t do
ruleset arrive: 0..ENTRIES do
ruleset b: beat_t do
ruleset follow: boolean do
  rule "clock"
    -- request granted only for an acceptance slot that can take it, decided an
    -- edge before the slot, with the request in G counted and the slot held
    -- back while the READ ahead may still park
    (op = NONE
     | (phase = 1 & replay.count = 0 & !withhold & !may_park()
        & (op != READ | free_entries() > reads_in_flight())))
    & (op = NONE -> (c = 0 & l = 0))
    & (op = READ -> !waiting(c, l))
    & (op = EVICT -> holds(c, l))
    & (follow -> (op = READ & watch = IDLE))
    -- one L2 beat a cycle, overdue fills first
    & (arrive = ENTRIES -> b = 0)
    & (arrive != ENTRIES -> (pft[arrive].use = BUSY & !pft[arrive].beat_in[b]))
    & ((exists f: entry_t do
          pft[f].use = BUSY & !all_beats_in(f) & pft[f].l2_age = L2_LATENCY
        end)
       -> (arrive != ENTRIES & pft[arrive].l2_age = L2_LATENCY))
  ==>
  var set: set_t;
  var respond: boolean;
  var done: boolean;
  var wrote: boolean;
  var candidate: 0..ENTRIES;
  var stalled: boolean;
  var fill_sent: boolean;
  var next_g: stage_t;
  var next_x: stage_t;
  var next_r: stage_t;
  var next_t: stage_t;
  var next_e: stage_t;
  begin
    -- E: decision, written back at this edge
    respond := false;
    wrote := false;
    if e.valid then
      decide(set, respond, done);
      dir := set;
      wrote := true;
      if done then
        outstanding := outstanding - 1;
      end;
    end;

    -- R to T with the E-stage directory word and PFT change bypassed
    next_t := r;
    if r.valid then
      if wrote then
        next_t.set := set;
      end;
      next_t.lookup := lookup(r.line);
    end;

    next_e := t;

    -- X to R reads the SRAM, the replay head re-enters in a free slot
    if x.valid then
      assert !wrote "directory read and write-back at one edge";
      next_r := x;
      next_r.set := dir;
    elsif phase = 1 & replay.count > 0 & replay_go then
      cover "replay head re-enters" true;
      next_r := replay.slot[0];
      for i: 0..REPLAY_DEPTH-2 do
        replay.slot[i] := replay.slot[i+1];
      end;
      undefine replay.slot[REPLAY_DEPTH-1];
      replay.count := replay.count - 1;
      replay_go := false;
      next_r.set := dir;
    else
      clear_stage(next_r);
    end;

    -- G: grant, one slot withheld after a fill was held too long; X takes G
    next_x := g;
    clear_stage(next_g);
    if phase = 1 & withhold then
      cover "acceptance slot withheld" true;
      withhold := false;
      blocked := 0;
    elsif op != NONE then
      next_g.valid := true;
      next_g.core := c;
      next_g.op := op;
      next_g.line := l;
      next_g.replayed := false;
      next_g.watched := follow;
      outstanding := outstanding + 1;
      if follow then
        watch := IN_PIPE;
        watch_age := 0;
      end;
    end;

    -- response bus: UPDATE and INVALIDATE first, a FILL beat at least
    -- every other cycle, one FILL at a time
    candidate := ENTRIES;
    stalled := false;
    if active != ENTRIES then
      if pft[active].sent = BEATS - 1 & held(active) then
        stalled := true;
      else
        candidate := active;
      end;
    else
      for f: entry_t do
        if candidate = ENTRIES & pft[f].use = BUSY & pft[f].sent = 0 & all_beats_in(f) then
          if held(f) then
            stalled := true;
          else
            candidate := f;
          end;
        end;
      end;
      if candidate != ENTRIES then
        stalled := false;
      end;
    end;

    fill_sent := candidate != ENTRIES & (fill_denied | !respond);
    if !fill_sent & respond & candidate != ENTRIES then
      cover "FILL beat waits behind a response" true;
    end;
    assert !(fill_sent & respond) "UPDATE or INVALIDATE held back by a FILL beat";
    fill_denied := candidate != ENTRIES & !fill_sent;

    if fill_sent then
      pft[candidate].sent := pft[candidate].sent + 1;
      active := candidate;
      if pft[candidate].sent = BEATS then
        if watch = IN_ENTRY & watch_entry = candidate then
          cover "followed READ gets its FILL" true;
          watch := IDLE;
          undefine watch_entry;
          watch_age := 0;
        end;
        undefine pft[candidate];
        pft[candidate].use := FREE;
        active := ENTRIES;
        if replay.count > 0 then
          replay_go := true;
        end;
      end;
    end;

    -- starvation guard
    if stalled then
      if blocked < GUARD then
        blocked := blocked + 1;
      end;
      if blocked = GUARD then
        withhold := true;
      end;
    elsif !withhold then
      blocked := 0;
    end;

    -- L2 fill beats
    for f: entry_t do
      if pft[f].use = BUSY & !all_beats_in(f) & pft[f].l2_age < L2_LATENCY then
        pft[f].l2_age := pft[f].l2_age + 1;
      end;
    end;
    if arrive != ENTRIES then
      pft[arrive].beat_in[b] := true;
      pft[arrive].l2_age := 0;
    end;

    if watch != IDLE then
      assert watch_age < WAIT_LIMIT "READ waits too long for its FILL";
      watch_age := watch_age + 1;
    end;

    g := next_g;
    x := next_x;
    r := next_r;
    t := next_t;
    e := next_e;
    phase := 1 - phase;
  end;
end;
end;
end;
end;
end;
end;

-- properties

invariant "requests neither lost nor duplicated"
  outstanding = (g.valid ? 1 : 0) + (x.valid ? 1 : 0) + (r.valid ? 1 : 0)
                + (t.valid ? 1 : 0) + (e.valid ? 1 : 0) + replay.count;

invariant "requests two cycles apart"
  !(g.valid & x.valid) & !(x.valid & r.valid) & !(r.valid & t.valid)
  & !(t.valid & e.valid);

invariant "T sees the directory after every earlier request"
  t.valid -> same_set(t.set, dir);

invariant "replayed READs hold their entry"
  forall i: 0..REPLAY_DEPTH-1 do
    i < replay.count -> pft[replay.slot[i].entry].use = RESERVED
  end;
