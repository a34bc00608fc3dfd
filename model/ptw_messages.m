-- Chilwa-PTW message model

const
  WALK_COUNT : 2;
  LINE_COUNT : 2;
  SLOT_COUNT : 2;
  WAY_COUNT : 1;
  ENTRY_COUNT : 2;
  LEVEL_COUNT : 2;
  START_LIMIT : 2;
  RESET_LIMIT : 1;
  HOST_WRITE_LIMIT : 1;

  -- Ordering rules. Each one set to false brings back a counterexample.
  HOLD_READ_BEHIND_WRITE : true;
  NO_JOIN_AFTER_FLUSH : true;
  KEEP_ACCEPTED_INVALIDATES : true;
  DRAIN_TAGS_AFTER_RESET : true;

type
  walk_t : scalarset(WALK_COUNT);
  line_t : scalarset(LINE_COUNT);
  way_t : scalarset(WAY_COUNT);
  entry_t : scalarset(ENTRY_COUNT);
  slot_t : 0 .. SLOT_COUNT - 1;
  level_t : 0 .. LEVEL_COUNT - 1;
  fifo_index_t : 0 .. WALK_COUNT - 1;
  fifo_count_t : 0 .. WALK_COUNT;

  kind_t : enum { Original, HostValue, Tombstone };
  value_t : record
    kind : kind_t;
    writer : walk_t;
  end;
  line_data_t : array [slot_t] of value_t;

  walk_phase_t : enum { Idle, Stepping, Joined, Writing, Invalidating, Done, Lost };
  walk_state_t : record
    phase : walk_phase_t;
    level : level_t;
    path : array [level_t] of line_t;
    slot : slot_t;
    entry : entry_t;
    written : boolean;
    starts_left : 0 .. START_LIMIT;
  end;

  way_state_t : record
    valid : boolean;
    line : line_t;
    data : line_data_t;
  end;

  entry_state_t : record
    busy : boolean;
    line : line_t;
    prefetch : boolean;
    flushed : boolean;
  end;

  read_phase_t : enum { ReadIdle, Queued, Returning };
  read_state_t : record
    phase : read_phase_t;
    line : line_t;
    data : line_data_t;
    stale : boolean;
  end;

  write_t : record
    walk : walk_t;
    line : line_t;
    slot : slot_t;
    value : value_t;
  end;

  tracker_phase_t : enum { Free, Reserved, Pending, Issued };
  tracker_state_t : record
    phase : tracker_phase_t;
    line : line_t;
    orphan : boolean;
  end;

  invalidate_phase_t : enum { NoInvalidate, AtHost };
  invalidate_state_t : record
    phase : invalidate_phase_t;
    line : line_t;
    stale : boolean;
  end;

  host_copy_t : enum { NoCopy, Current, Outdated };

var
  memory : array [line_t] of line_data_t;
  expected : array [line_t] of line_data_t;
  walk : array [walk_t] of walk_state_t;
  cache : array [way_t] of way_state_t;
  entry : array [entry_t] of entry_state_t;
  read : array [entry_t] of read_state_t;
  fifo : array [fifo_index_t] of write_t;
  fifo_count : fifo_count_t;
  tracker : array [walk_t] of tracker_state_t;
  invalidate : array [walk_t] of invalidate_state_t;
  host_copy : array [line_t] of host_copy_t;
  flush_needed : boolean;
  draining : boolean;
  resets_left : 0 .. RESET_LIMIT;
  host_writes_left : 0 .. HOST_WRITE_LIMIT;

-- lookups

function resident(line : line_t) : boolean;
begin
  return exists way : way_t do cache[way].valid & cache[way].line = line end;
end;

-- A read open at a flush is never joined, and a step that needs its line sends
-- a read of its own under a new entry.
function joinable(e : entry_t) : boolean;
begin
  return entry[e].busy & (!NO_JOIN_AFTER_FLUSH | !entry[e].flushed);
end;

function installing(line : line_t) : boolean;
begin
  return exists e : entry_t do joinable(e) & entry[e].line = line end;
end;

function write_pending(line : line_t) : boolean;
begin
  return exists i : fifo_index_t do i < fifo_count & fifo[i].line = line end;
end;

function walk_in_slice(w : walk_t) : boolean;
begin
  return walk[w].phase = Stepping | walk[w].phase = Joined;
end;

function walk_active(w : walk_t) : boolean;
begin
  return walk[w].phase != Idle & walk[w].phase != Done & walk[w].phase != Lost;
end;

function leaf_level(w : walk_t) : boolean;
begin
  return walk[w].level = LEVEL_COUNT - 1;
end;

function tombstone_of(w : walk_t) : value_t;
var value : value_t;
begin
  value.kind := Tombstone;
  value.writer := w;
  return value;
end;

-- idle fields

procedure clear_way(way : way_t);
begin
  cache[way].valid := false;
  undefine cache[way].line;
  undefine cache[way].data;
end;

procedure clear_entry(e : entry_t);
begin
  entry[e].busy := false;
  entry[e].prefetch := false;
  entry[e].flushed := false;
  undefine entry[e].line;
end;

procedure clear_read(e : entry_t);
begin
  read[e].phase := ReadIdle;
  read[e].stale := false;
  undefine read[e].line;
  undefine read[e].data;
end;

procedure clear_tracker(t : walk_t);
begin
  tracker[t].phase := Free;
  tracker[t].orphan := false;
  undefine tracker[t].line;
end;

procedure clear_invalidate(t : walk_t);
begin
  invalidate[t].phase := NoInvalidate;
  invalidate[t].stale := false;
  undefine invalidate[t].line;
end;

procedure retire_walk(w : walk_t; phase : walk_phase_t);
begin
  walk[w].phase := phase;
  walk[w].written := false;
  undefine walk[w].level;
  undefine walk[w].path;
  undefine walk[w].slot;
  undefine walk[w].entry;
end;

-- leaf merge

-- Merge the tombstone into the resident copy and queue the masked write.
procedure merge_leaf(w : walk_t);
var line : line_t;
begin
  line := walk[w].path[LEVEL_COUNT - 1];
  for way : way_t do
    if cache[way].valid & cache[way].line = line then
      cache[way].data[walk[w].slot] := tombstone_of(w);
    end;
  end;
  expected[line][walk[w].slot] := tombstone_of(w);
  fifo[fifo_count].walk := w;
  fifo[fifo_count].line := line;
  fifo[fifo_count].slot := walk[w].slot;
  fifo[fifo_count].value := tombstone_of(w);
  fifo_count := fifo_count + 1;
  walk[w].phase := Writing;
  undefine walk[w].entry;
end;

-- Finish a step with the line's data, then go down or write the leaf.
procedure finish_step(w : walk_t; data : line_data_t);
var line : line_t;
begin
  line := walk[w].path[walk[w].level];
  assert data = expected[line] "walk reads a stale line";
  if leaf_level(w) then
    merge_leaf(w);
  else
    walk[w].level := walk[w].level + 1;
    walk[w].phase := Stepping;
    undefine walk[w].entry;
  end;
end;

startstate "idle"
begin
  for line : line_t do
    for s : slot_t do
      memory[line][s].kind := Original;
      undefine memory[line][s].writer;
    end;
    host_copy[line] := NoCopy;
  end;
  expected := memory;
  for w : walk_t do
    retire_walk(w, Idle);
    walk[w].starts_left := START_LIMIT;
    clear_tracker(w);
    clear_invalidate(w);
  end;
  for way : way_t do
    clear_way(way);
  end;
  for e : entry_t do
    clear_entry(e);
    clear_read(e);
  end;
  undefine fifo;
  fifo_count := 0;
  flush_needed := false;
  draining := false;
  resets_left := RESET_LIMIT;
  host_writes_left := HOST_WRITE_LIMIT;
end;

-- walk intake

-- A walk starts when its tracker entry is free, as a batch reserves one per walk.
-- It starts again only after the run's reset or host write, or at any time in a
-- run without one of them, which keeps the run short.
ruleset w : walk_t; root : line_t; leaf : line_t; s : slot_t do
  rule "walk starts"
    !walk_active(w) & tracker[w].phase = Free & !draining & !flush_needed
    & (walk[w].starts_left = START_LIMIT
       | (walk[w].starts_left > 0 & (resets_left = 0 | host_writes_left = 0)))
  ==>
  begin
    walk[w].starts_left := walk[w].starts_left - 1;
    walk[w].phase := Stepping;
    walk[w].level := 0;
    walk[w].path[0] := root;
    walk[w].path[LEVEL_COUNT - 1] := leaf;
    walk[w].slot := s;
    walk[w].written := false;
    tracker[w].phase := Reserved;
  end;
end;

-- level steps

ruleset w : walk_t; way : way_t do
  rule "step hits"
    walk[w].phase = Stepping
    & cache[way].valid & cache[way].line = walk[w].path[walk[w].level]
  ==>
  begin
    finish_step(w, cache[way].data);
  end;
end;

ruleset w : walk_t; e : entry_t do
  rule "step joins outstanding line"
    walk[w].phase = Stepping
    & !resident(walk[w].path[walk[w].level])
    & joinable(e) & entry[e].line = walk[w].path[walk[w].level]
  ==>
  begin
    walk[w].phase := Joined;
    walk[w].entry := e;
  end;
end;

ruleset w : walk_t; e : entry_t do
  rule "step misses"
    walk[w].phase = Stepping
    & !resident(walk[w].path[walk[w].level])
    & !installing(walk[w].path[walk[w].level])
    & !entry[e].busy
  ==>
  begin
    assert read[e].phase = ReadIdle "read tag reused while its response can return";
    entry[e].busy := true;
    entry[e].line := walk[w].path[walk[w].level];
    read[e].phase := Queued;
    read[e].line := entry[e].line;
    walk[w].phase := Joined;
    walk[w].entry := e;
  end;
end;

-- predictor

ruleset line : line_t; e : entry_t do
  rule "prediction issues prefetch"
    (exists w : walk_t do walk_in_slice(w) end)
    & !resident(line) & !installing(line) & !entry[e].busy
  ==>
  begin
    assert read[e].phase = ReadIdle "read tag reused while its response can return";
    entry[e].busy := true;
    entry[e].line := line;
    entry[e].prefetch := true;
    read[e].phase := Queued;
    read[e].line := line;
  end;
end;

-- channel controller reads

ruleset e : entry_t do
  rule "read accepted on rdreq"
    read[e].phase = Queued
    & (!HOLD_READ_BEHIND_WRITE | !write_pending(read[e].line))
  ==>
  begin
    read[e].phase := Returning;
    read[e].data := memory[read[e].line];
  end;

end;

-- Take a fill. The victim is a free way if there is one, otherwise any way.
ruleset e : entry_t; victim : way_t do
  rule "fill arrives"
    read[e].phase = Returning
    & (read[e].stale | !cache[victim].valid
       | forall way : way_t do cache[way].valid end)
  ==>
  var line : line_t;
      data : line_data_t;
  begin
    if read[e].stale then
      clear_read(e);
    else
      assert entry[e].busy & entry[e].line = read[e].line "fill for an entry that is not waiting";
      line := read[e].line;
      data := read[e].data;
      cover "fill returns after a leaf write to its line"
        exists w : walk_t do
          walk[w].phase = Invalidating
          & walk[w].path[LEVEL_COUNT - 1] = line
        end;
      cover "flushed line answered"
        HOST_WRITE_LIMIT = 0 | entry[e].flushed;
      if !entry[e].flushed & !resident(line) then
        if cache[victim].valid then
          cover "join on a line whose way is replaced"
            exists w : walk_t do
              walk[w].phase = Stepping & walk[w].path[walk[w].level] = cache[victim].line
            end;
        end;
        cache[victim].valid := true;
        cache[victim].line := line;
        cache[victim].data := data;
      end;
      -- Wake joined walks one at a time. Each one reads the resident copy, which
      -- holds the merges of the walks woken before it.
      for w : walk_t do
        if walk[w].phase = Joined then
          if walk[w].entry = e then
            if resident(line) then
              for way : way_t do
                if cache[way].valid & cache[way].line = line then
                  data := cache[way].data;
                end;
              end;
            end;
            finish_step(w, data);
          end;
        end;
      end;
      clear_entry(e);
      clear_read(e);
    end;
  end;
end;

-- write path

rule "write accepted on wr"
  fifo_count > 0
==>
var head : write_t;
begin
  head := fifo[0];
  memory[head.line][head.slot] := head.value;
  if host_copy[head.line] = Current then
    host_copy[head.line] := Outdated;
  end;
  for i : fifo_index_t do
    if i + 1 < fifo_count then
      fifo[i] := fifo[i + 1];
    end;
  end;
  fifo_count := fifo_count - 1;
  undefine fifo[fifo_count];
  walk[head.walk].written := true;
  walk[head.walk].phase := Invalidating;
  tracker[head.walk].phase := Pending;
  tracker[head.walk].line := head.line;
end;

-- back-invalidates

ruleset t : walk_t do
  rule "invalidate accepted on bi_req"
    tracker[t].phase = Pending
  ==>
  begin
    assert invalidate[t].phase = NoInvalidate "invalidate tag reused while its response can return";
    invalidate[t].phase := AtHost;
    invalidate[t].line := tracker[t].line;
    invalidate[t].stale := tracker[t].orphan;
    if tracker[t].orphan then
      clear_tracker(t);
    else
      tracker[t].phase := Issued;
    end;
  end;

  rule "host answers invalidate"
    invalidate[t].phase = AtHost
  ==>
  begin
    host_copy[invalidate[t].line] := NoCopy;
    if !invalidate[t].stale then
      assert tracker[t].phase = Issued & walk[t].phase = Invalidating
        "invalidate response that no walk is waiting for";
      clear_tracker(t);

      -- completion record
      assert walk[t].written "completion before its write reached memory";
      assert invalidate[t].line = walk[t].path[LEVEL_COUNT - 1]
        "completion released by another line's invalidate";
      assert memory[walk[t].path[LEVEL_COUNT - 1]][walk[t].slot].kind = Tombstone
        "completion while its slot holds no tombstone";
      retire_walk(t, Done);
    end;
    clear_invalidate(t);
  end;
end;

-- host

ruleset line : line_t do
  rule "host reads line"
    host_copy[line] = NoCopy
  ==>
  begin
    host_copy[line] := Current;
  end;
end;

-- The host changes the tree only while the block is idle, and asks for a flush.
ruleset line : line_t; s : slot_t do
  rule "host writes line"
    host_writes_left > 0 & fifo_count = 0
    & (forall w : walk_t do !walk_active(w) end)
    & memory[line][s].kind != HostValue
  ==>
  begin
    memory[line][s].kind := HostValue;
    undefine memory[line][s].writer;
    expected[line][s] := memory[line][s];
    host_copy[line] := Current;
    host_writes_left := host_writes_left - 1;
    flush_needed := true;
  end;
end;

-- flush

rule "command flushes slice"
  flush_needed & (forall w : walk_t do !walk_in_slice(w) end)
==>
begin
  for way : way_t do
    clear_way(way);
  end;
  for e : entry_t do
    if entry[e].busy then
      entry[e].flushed := true;
    end;
  end;
  flush_needed := false;
end;

-- rst_n alone

rule "rst_n alone"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  for w : walk_t do
    if walk_active(w) then
      retire_walk(w, Lost);
    end;
  end;
  for way : way_t do
    clear_way(way);
  end;
  for e : entry_t do
    clear_entry(e);
    if read[e].phase = Queued then
      clear_read(e);
    elsif read[e].phase != ReadIdle then
      read[e].stale := true;
    end;
  end;
  undefine fifo;
  fifo_count := 0;
  expected := memory;
  for t : walk_t do
    if tracker[t].phase = Pending & KEEP_ACCEPTED_INVALIDATES then
      tracker[t].orphan := true;
    else
      clear_tracker(t);
    end;
    if invalidate[t].phase != NoInvalidate then
      invalidate[t].stale := true;
    end;
  end;
  flush_needed := false;
  draining := DRAIN_TAGS_AFTER_RESET;
end;

rule "tags drained after rst_n"
  draining
  & (forall e : entry_t do read[e].phase = ReadIdle end)
  & (forall t : walk_t do invalidate[t].phase = NoInvalidate & tracker[t].phase = Free end)
==>
begin
  draining := false;
end;

-- Stay in the final state so that only a blocked walk reads as a deadlock.
rule "every batch finished"
  forall w : walk_t do !walk_active(w) & walk[w].starts_left = 0 end
==>
begin
end;

-- ownership

invariant "a line sits in at most one way"
  forall a : way_t do forall b : way_t do
    (a != b & cache[a].valid & cache[b].valid) -> cache[a].line != cache[b].line
  end end;

invariant "a line has at most one entry that installs"
  forall a : entry_t do forall b : entry_t do
    (a != b & joinable(a) & joinable(b)) -> entry[a].line != entry[b].line
  end end;

invariant "a line is never resident and installing"
  forall line : line_t do !(resident(line) & installing(line)) end;

-- data

invariant "resident lines equal memory plus pending writes"
  flush_needed |
  forall way : way_t do
    cache[way].valid -> cache[way].data = expected[cache[way].line]
  end;

invariant "memory holds every write once the queue is empty"
  fifo_count = 0 -> memory = expected;

-- order

invariant "an outdated host copy has its back-invalidate pending"
  forall line : line_t do
    host_copy[line] = Outdated ->
      exists t : walk_t do
        (tracker[t].phase = Pending & tracker[t].line = line)
        | (invalidate[t].phase = AtHost & invalidate[t].line = line)
      end
  end;

-- deadlock

-- Past the slice a walk waits only on rules that are always enabled, so the
-- property stops at the leaf record to keep the final pass short.
liveness "every walk leaves the slice"
  forall w : walk_t do !walk_in_slice(w) end;

-- orderings that must be reached

-- make model runs the resets and the flush apart, and a run without one of them
-- takes its covers as hit.

cover "two walks write one line"
  fifo_count = 2 & fifo[0].line = fifo[1].line;

cover "back-invalidate in flight when its line is written again"
  exists t : walk_t do exists u : walk_t do
    t != u & invalidate[t].phase = AtHost & !invalidate[t].stale
    & tracker[u].phase = Pending & tracker[u].line = invalidate[t].line
  end end;

cover "flush while lines are outstanding"
  HOST_WRITE_LIMIT = 0 |
  !flush_needed & host_writes_left = 0
  & exists e : entry_t do entry[e].busy & entry[e].flushed end;

cover "flushed line read again under a new entry"
  HOST_WRITE_LIMIT = 0 |
  exists a : entry_t do exists b : entry_t do
    a != b & entry[a].busy & entry[a].flushed & entry[b].busy & !entry[b].flushed
    & entry[a].line = entry[b].line
  end end;

cover "rst_n alone with reads and invalidates outstanding"
  RESET_LIMIT = 0 |
  draining
  & (exists e : entry_t do read[e].phase != ReadIdle end)
  & (exists t : walk_t do invalidate[t].phase != NoInvalidate end);

cover "walk starts after the drain"
  RESET_LIMIT = 0 |
  resets_left = 0 & !draining
  & exists w : walk_t do walk[w].phase = Stepping end;

cover "prefetch line joined by a walk"
  exists w : walk_t do
    walk[w].phase = Joined & entry[walk[w].entry].prefetch
  end;
