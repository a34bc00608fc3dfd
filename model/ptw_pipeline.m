-- Chilwa-PTW slice pipeline model

const
  CONTEXT_COUNT : 2;
  LINE_COUNT : 3;
  WAY_COUNT : 2;
  ENTRY_COUNT : 2;
  BUFFER_COUNT : 2;
  SLOT_COUNT : 2;
  LEVEL_COUNT : 2;

  -- Pipeline rules. Each one set to false brings back a counterexample.
  FILL_REGISTER_COMPARE : true;
  MERGE_BYPASS : true;
  HOLD_MERGED_LEAF : true;
  DISCARD_REPLACED_MERGE : true;
  PAUSE_AFTER_LEAF : true;
  DIRECT_WRITE_CLEARS_BUFFER : true;

type
  context_t : 1 .. CONTEXT_COUNT;
  context_choice_t : 0 .. CONTEXT_COUNT;
  line_t : 1 .. LINE_COUNT;
  line_choice_t : 0 .. LINE_COUNT;
  way_t : 0 .. WAY_COUNT - 1;
  entry_t : 1 .. ENTRY_COUNT;
  entry_choice_t : 0 .. ENTRY_COUNT;
  buffer_index_t : 0 .. BUFFER_COUNT - 1;
  slot_t : 0 .. SLOT_COUNT - 1;
  level_t : 0 .. LEVEL_COUNT - 1;
  stage_t : 2 .. 4;
  queue_index_t : 0 .. CONTEXT_COUNT - 1;
  queue_count_t : 0 .. CONTEXT_COUNT;

  -- 0 is the line's original slot, c is the tombstone of context c
  value_t : 0 .. CONTEXT_COUNT;
  half_line_t : array [slot_t] of value_t;

  context_phase_t : enum { Idle, Ready, Busy, Joined, Finished };
  context_state_t : record
    phase : context_phase_t;
    level : level_t;
    path : array [level_t] of line_t;
    slot : slot_t;
    entry : entry_t;
  end;

  -- Stage 3 keeps the half line read in stage 2, stage 4 a leaf's merged half line.
  step_t : record
    valid : boolean;
    context : context_t;
    line : line_t;
    leaf : boolean;
    way : way_t;
    data : half_line_t;
    discard : boolean;
  end;

  way_state_t : record
    valid : boolean;
    line : line_t;
    data : half_line_t;
  end;

  entry_state_t : record
    busy : boolean;
    line : line_t;
    returned : boolean;
  end;

  fill_t : record
    valid : boolean;
    entry : entry_t;
    way : way_t;
    install : boolean;
  end;

  buffer_entry_t : record
    valid : boolean;
    way : way_t;
    line : line_t;
    data : half_line_t;
  end;

  write_t : record
    line : line_t;
    slot : slot_t;
    value : value_t;
  end;

var
  memory : array [line_t] of half_line_t;
  expected : array [line_t] of half_line_t;
  context : array [context_t] of context_state_t;
  stage : array [stage_t] of step_t;
  cache : array [way_t] of way_state_t;
  entry : array [entry_t] of entry_state_t;
  fill : fill_t;
  buffer : array [buffer_index_t] of buffer_entry_t;
  leaf_granted_1 : boolean;
  leaf_granted_2 : boolean;
  queue : array [queue_index_t] of write_t;
  queue_count : queue_count_t;

-- lookups

function resident(line : line_t) : boolean;
begin
  return exists w : way_t do cache[w].valid & cache[w].line = line end;
end;

function outstanding(line : line_t) : boolean;
begin
  return exists e : entry_t do entry[e].busy & entry[e].line = line end;
end;

function write_pending(line : line_t) : boolean;
begin
  return exists i : queue_index_t do i < queue_count & queue[i].line = line end;
end;

function installing() : boolean;
begin
  return fill.valid & fill.install;
end;

function at_leaf(c : context_t) : boolean;
begin
  return context[c].level = LEVEL_COUNT - 1;
end;

function buffer_count() : 0 .. BUFFER_COUNT;
var count : 0 .. BUFFER_COUNT;
begin
  count := 0;
  for k : buffer_index_t do
    if buffer[k].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

function leaf_count() : 0 .. 3;
var count : 0 .. 3;
begin
  count := 0;
  for s : stage_t do
    if stage[s].valid & stage[s].leaf then
      count := count + 1;
    end;
  end;
  return count;
end;

function free_count() : 0 .. ENTRY_COUNT;
var count : 0 .. ENTRY_COUNT;
begin
  count := 0;
  for e : entry_t do
    if !entry[e].busy then
      count := count + 1;
    end;
  end;
  return count;
end;

-- A leaf merge in stage 4 that will still be written to its way
function write_back_pending() : boolean;
begin
  return stage[4].valid & stage[4].leaf & !stage[4].discard;
end;

-- A way is held by a step in stages 2 to 4 and by a write buffer entry.
function held_way(w : way_t) : boolean;
begin
  return (exists s : stage_t do stage[s].valid & stage[s].way = w end)
    | (exists k : buffer_index_t do buffer[k].valid & buffer[k].way = w end);
end;

function busy_way(w : way_t) : boolean;
begin
  return held_way(w) | (installing() & fill.way = w);
end;

-- idle fields

procedure clear_step(s : stage_t);
begin
  stage[s].valid := false;
  undefine stage[s].context;
  undefine stage[s].line;
  undefine stage[s].leaf;
  undefine stage[s].way;
  undefine stage[s].data;
  undefine stage[s].discard;
end;

procedure clear_entry(e : entry_t);
begin
  entry[e].busy := false;
  entry[e].returned := false;
  undefine entry[e].line;
end;

procedure clear_buffer(k : buffer_index_t);
begin
  buffer[k].valid := false;
  undefine buffer[k].way;
  undefine buffer[k].line;
  undefine buffer[k].data;
end;

procedure clear_fill();
begin
  fill.valid := false;
  undefine fill.entry;
  undefine fill.way;
  undefine fill.install;
end;

startstate "idle"
begin
  for l : line_t do
    for s : slot_t do
      memory[l][s] := 0;
    end;
  end;
  expected := memory;
  for c : context_t do
    context[c].phase := Idle;
    undefine context[c].level;
    undefine context[c].path;
    undefine context[c].slot;
    undefine context[c].entry;
  end;
  for s : stage_t do
    clear_step(s);
  end;
  for w : way_t do
    cache[w].valid := false;
    undefine cache[w].line;
    undefine cache[w].data;
  end;
  for e : entry_t do
    clear_entry(e);
  end;
  clear_fill();
  for k : buffer_index_t do
    clear_buffer(k);
  end;
  leaf_granted_1 := false;
  leaf_granted_2 := false;
  undefine queue;
  queue_count := 0;
end;

-- walk intake

ruleset c : context_t; root : line_t; leaf : line_t; s : slot_t do
  rule "walk arrives"
    context[c].phase = Idle & root != leaf
  ==>
  begin
    context[c].phase := Ready;
    context[c].level := 0;
    context[c].path[0] := root;
    context[c].path[LEVEL_COUNT - 1] := leaf;
    context[c].slot := s;
  end;
end;

-- memory side

-- A read of a line leaves only while no leaf write of that line is in stage 4,
-- in a finished context or on its way to memory.
ruleset e : entry_t do
  rule "line read returns"
    entry[e].busy & !entry[e].returned & !write_pending(entry[e].line)
    & !(stage[4].valid & stage[4].leaf & stage[4].line = entry[e].line)
  ==>
  begin
    entry[e].returned := true;
  end;
end;

rule "leaf write accepted"
  queue_count > 0
==>
begin
  memory[queue[0].line][queue[0].slot] := queue[0].value;
  for i : queue_index_t do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

-- victim choice

-- The victim is an empty way that is not busy, or else a way that is not busy,
-- or else any way but the one the previous fill is installing. A rotating
-- pointer picks among them, so the model takes any of them.
function victim_ok(arriving : entry_choice_t; victim : way_t) : boolean;
var line : line_t;
begin
  if arriving = 0 then
    return victim = 0;
  end;
  line := entry[arriving].line;
  if resident(line) | (installing() & entry[fill.entry].line = line) then
    return victim = 0;
  elsif exists w : way_t do !cache[w].valid & !busy_way(w) end then
    return !cache[victim].valid & !busy_way(victim);
  elsif exists w : way_t do !busy_way(w) end then
    return !busy_way(victim);
  else
    return !(installing() & fill.way = victim);
  end;
end;

-- one clock cycle

-- issue: the context granted in this cycle, whose step is in stage 1
-- arriving: the outstanding entry whose line is on the fill register
-- predict: the child line that the stage 1 step predicts
ruleset issue : context_choice_t; arriving : entry_choice_t; victim : way_t; predict : line_choice_t do
  rule "clock"
    (issue = 0
     | (context[issue].phase = Ready
        & !(PAUSE_AFTER_LEAF & leaf_granted_2) & buffer_count() = 0
        & (!at_leaf(issue) | buffer_count() + leaf_count() < BUFFER_COUNT)))
    & (arriving = 0
       | (entry[arriving].busy & entry[arriving].returned
          & !(fill.valid & fill.entry = arriving)))
    & victim_ok(arriving, victim)
    & (predict = 0 | (issue != 0 & !at_leaf(issue) & arriving = 0))
  ==>
  var next : array [stage_t] of step_t;
      next_fill : fill_t;
      install : boolean;
      fill_line : line_t;
      replaced : boolean;
      write_back : boolean;
      write_direct : boolean;
      write_deferred : boolean;
      bank_busy : boolean;
      drained : boolean;
      pushed : boolean;
      base : half_line_t;
      c : context_t;
      line : line_t;
      hit : boolean;
      hit_way : way_t;
      demand_free : boolean;
      demand_entry : entry_t;
      prefetch_entry : entry_t;
      allocate_demand : boolean;
      allocate_prefetch : boolean;
      arriving_line : line_t;
      woken : array [context_t] of boolean;
  begin
    -- fill in its write cycle
    install := installing();
    if fill.valid then
      fill_line := entry[fill.entry].line;
    end;
    for k : context_t do
      woken[k] := fill.valid & context[k].phase = Joined;
      if woken[k] then
        woken[k] := context[k].entry = fill.entry;
      end;
    end;

    -- free entries, lowest for demand and highest for prefetch
    demand_free := false;
    for e : entry_t do
      if !entry[e].busy then
        if !demand_free then
          demand_entry := e;
        end;
        demand_free := true;
        prefetch_entry := e;
      end;
    end;

    -- stage 4: write back a leaf merge, or defer it while the fill takes the banks
    write_back := false;
    if write_back_pending() then
      replaced := install & fill.way = stage[4].way;
      write_back := !(DISCARD_REPLACED_MERGE & replaced);
    end;
    write_direct := write_back & !install;
    write_deferred := write_back & install;

    -- stage 3: slot select from the bank, from stage 4 or from the buffer
    next[4] := stage[3];
    if stage[3].valid then
      c := stage[3].context;
      base := stage[3].data;
      if MERGE_BYPASS then
        for k : buffer_index_t do
          if buffer[k].valid & buffer[k].way = stage[3].way then
            cover "step takes its half line from the buffer" true;
            base := buffer[k].data;
          end;
        end;
        if write_back_pending() & stage[4].way = stage[3].way then
          base := stage[4].data;
        end;
      end;
      assert base = expected[stage[3].line] "step reads a stale half line";
      if stage[3].leaf then
        cover "two leaf steps on one half line, the first's write-back meets a fill"
          write_deferred & stage[4].way = stage[3].way;
        base[context[c].slot] := c;
        expected[stage[3].line][context[c].slot] := c;
        next[4].data := base;
        next[4].discard := DISCARD_REPLACED_MERGE & install & fill.way = stage[3].way;
        cover "a merge is discarded because the fill replaces its way" next[4].discard;
      end;
    end;

    -- stage 2: half-line bank read, replayed when the fill takes the banks
    next[3] := stage[2];
    if stage[2].valid then
      if install then
        context[stage[2].context].phase := Ready;
        next[3].valid := false;
      else
        assert !write_direct "leaf write-back meets a step read";
        next[3].data := cache[stage[2].way].data;
      end;
    end;

    -- stage 4: decode, and the next slot address back to the context
    if stage[4].valid then
      c := stage[4].context;
      if stage[4].leaf then
        context[c].phase := Finished;
        queue[queue_count].line := stage[4].line;
        queue[queue_count].slot := context[c].slot;
        queue[queue_count].value := c;
        queue_count := queue_count + 1;
      else
        context[c].level := context[c].level + 1;
        context[c].phase := Ready;
      end;
    end;

    -- stage 1: tag compare, fill-register compare and outstanding-line match
    next[2].valid := false;
    allocate_demand := false;
    if issue != 0 then
      c := issue;
      line := context[c].path[context[c].level];
      hit := false;
      for w : way_t do
        if cache[w].valid & cache[w].line = line then
          hit := true;
          hit_way := w;
        end;
      end;
      next[2].context := c;
      next[2].line := line;
      next[2].leaf := at_leaf(c);
      if hit then
        if install & fill.way = hit_way then
          cover "step in stage 1 hits the victim way" true;
        else
          next[2].valid := true;
          next[2].way := hit_way;
        end;
      elsif FILL_REGISTER_COMPARE & fill.valid & fill_line = line then
        cover "step meets the fill of its line" true;
        if install then
          next[2].valid := true;
          next[2].way := fill.way;
        end;
      elsif outstanding(line) then
        for e : entry_t do
          if entry[e].busy & entry[e].line = line then
            context[c].phase := Joined;
            context[c].entry := e;
          end;
        end;
      elsif demand_free then
        allocate_demand := true;
        context[c].phase := Joined;
        context[c].entry := demand_entry;
      end;
      if next[2].valid then
        context[c].phase := Busy;
      end;
    end;

    -- predictor: a prefetch keeps one entry back for demand misses
    allocate_prefetch := false;
    if predict != 0 then
      if resident(predict) | outstanding(predict)
         | (install & fill_line = predict)
         | (allocate_demand & line = predict) then
        cover "prefetch of a present or outstanding line dropped" true;
      elsif free_count() > 1 then
        allocate_prefetch := true;
      end;
    end;

    -- fill register: drop a present line, choose the victim from this cycle's ways
    next_fill.valid := false;
    if arriving != 0 then
      arriving_line := entry[arriving].line;
      next_fill.valid := true;
      next_fill.entry := arriving;
      next_fill.install := !(resident(arriving_line) | (install & fill_line = arriving_line));
      if next_fill.install then
        next_fill.way := victim;
        cover "fill replaces a way held by a step" held_way(victim);
        cover "fill right behind another fill" install;
      end;
    end;

    -- bank writes, by priority: fill, leaf write-back, buffer drain
    if install then
      cache[fill.way].valid := true;
      cache[fill.way].line := fill_line;
      cache[fill.way].data := memory[fill_line];
      assert memory[fill_line] = expected[fill_line] "fill brings a stale line";
    elsif write_direct then
      cache[stage[4].way].data := stage[4].data;
    end;

    bank_busy := install | write_direct | stage[2].valid;
    drained := false;
    for k : buffer_index_t do
      if buffer[k].valid & !bank_busy & !drained then
        cache[buffer[k].way].data := buffer[k].data;
        clear_buffer(k);
        drained := true;
      end;
    end;

    -- buffer: drop entries of the replaced way, then take a deferred write-back
    for k : buffer_index_t do
      if buffer[k].valid then
        if DISCARD_REPLACED_MERGE & install & buffer[k].way = fill.way then
          clear_buffer(k);
        elsif DIRECT_WRITE_CLEARS_BUFFER & write_direct & buffer[k].way = stage[4].way then
          clear_buffer(k);
        end;
      end;
    end;

    if write_deferred & HOLD_MERGED_LEAF then
      pushed := false;
      for k : buffer_index_t do
        if buffer[k].valid & buffer[k].way = stage[4].way then
          buffer[k].data := stage[4].data;
          pushed := true;
        end;
      end;
      for k : buffer_index_t do
        if !buffer[k].valid & !pushed then
          buffer[k].valid := true;
          buffer[k].way := stage[4].way;
          buffer[k].line := stage[4].line;
          buffer[k].data := stage[4].data;
          pushed := true;
        end;
      end;
      assert pushed "write buffer overflow";
    end;

    -- outstanding entries
    if allocate_demand then
      entry[demand_entry].busy := true;
      entry[demand_entry].line := line;
      entry[demand_entry].returned := false;
    end;
    if allocate_prefetch then
      entry[prefetch_entry].busy := true;
      entry[prefetch_entry].line := predict;
      entry[prefetch_entry].returned := false;
    end;
    if fill.valid then
      for k : context_t do
        if woken[k] then
          context[k].phase := Ready;
          undefine context[k].entry;
        end;
      end;
      clear_entry(fill.entry);
    end;

    -- issue pause two cycles after a leaf grant, for the leaf's write-back
    leaf_granted_2 := leaf_granted_1;
    leaf_granted_1 := issue != 0 & at_leaf(issue);

    -- latch the stages, keeping only the fields each one uses
    for s : stage_t do
      if next[s].valid then
        stage[s] := next[s];
        if s = 2 | !stage[s].leaf then
          undefine stage[s].discard;
        end;
        if s = 2 | (s = 4 & !stage[s].leaf) then
          undefine stage[s].data;
        end;
      else
        clear_step(s);
      end;
    end;
    if next_fill.valid then
      fill := next_fill;
      if !fill.install then
        undefine fill.way;
      end;
    else
      clear_fill();
    end;
  end;
end;

-- ownership

invariant "a line sits in at most one way"
  forall a : way_t do forall b : way_t do
    (a != b & cache[a].valid & cache[b].valid) -> cache[a].line != cache[b].line
  end end;

invariant "a line has at most one outstanding entry"
  forall a : entry_t do forall b : entry_t do
    (a != b & entry[a].busy & entry[b].busy) -> entry[a].line != entry[b].line
  end end;

invariant "a line is never resident and outstanding"
  forall l : line_t do !(resident(l) & outstanding(l)) end;

invariant "a joined context waits on a busy entry"
  forall c : context_t do
    context[c].phase = Joined -> entry[context[c].entry].busy
  end;

invariant "a pending write-back belongs to the line in its way"
  (write_back_pending() ->
     (cache[stage[4].way].valid & cache[stage[4].way].line = stage[4].line))
  & forall k : buffer_index_t do
      buffer[k].valid -> (cache[buffer[k].way].valid & cache[buffer[k].way].line = buffer[k].line)
    end;

-- data

-- A way's newest pending write-back is the one in stage 4, then the buffer's.
invariant "the newest pending write-back holds the current line"
  (write_back_pending() -> stage[4].data = expected[stage[4].line])
  & forall k : buffer_index_t do
      (buffer[k].valid & !(write_back_pending() & stage[4].way = buffer[k].way))
        -> buffer[k].data = expected[buffer[k].line]
    end;

invariant "resident lines equal memory plus pending writes"
  forall w : way_t do
    cache[w].valid ->
      (cache[w].data = expected[cache[w].line]
       | (write_back_pending() & stage[4].way = w)
       | exists k : buffer_index_t do buffer[k].valid & buffer[k].way = w end)
  end;

invariant "memory holds every write once the queue is empty"
  (queue_count = 0 & !(stage[4].valid & stage[4].leaf)) -> memory = expected;

-- deadlock

liveness "every walk finishes"
  forall c : context_t do context[c].phase = Idle | context[c].phase = Finished end;

-- orderings that must be reached

cover "two walks merged into one line"
  queue_count = 2 & queue[0].line = queue[1].line;
