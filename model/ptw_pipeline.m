-- Chilwa-PTW slice pipeline model

const
  CONTEXT_COUNT : 2;
  LINE_COUNT : 3;
  WAY_COUNT : 2;
  ENTRY_COUNT : 2;
  SLOT_COUNT : 2;
  LEVEL_COUNT : 2;

  -- Pipeline rules. Each one set to false brings back a counterexample.
  FILL_REGISTER_COMPARE : true;
  MERGE_BYPASS : true;
  HOLD_MERGED_LEAF : true;
  VICTIM_SPARES_MERGED_LEAF : true;

type
  context_t : 1 .. CONTEXT_COUNT;
  context_choice_t : 0 .. CONTEXT_COUNT;
  line_t : 1 .. LINE_COUNT;
  line_choice_t : 0 .. LINE_COUNT;
  way_t : 0 .. WAY_COUNT - 1;
  entry_t : 1 .. ENTRY_COUNT;
  entry_choice_t : 0 .. ENTRY_COUNT;
  slot_t : 0 .. SLOT_COUNT - 1;
  level_t : 0 .. LEVEL_COUNT - 1;
  stage_t : 1 .. 4;
  queue_index_t : 0 .. CONTEXT_COUNT - 1;
  queue_count_t : 0 .. CONTEXT_COUNT;

  -- 0 is the line's original slot, c is the tombstone of context c
  value_t : 0 .. CONTEXT_COUNT;
  half_line_t : array [slot_t] of value_t;

  context_phase_t : enum { Idle, Ready, InPipe, Joined, Finished };
  context_state_t : record
    phase : context_phase_t;
    level : level_t;
    path : array [level_t] of line_t;
    slot : slot_t;
    entry : entry_t;
  end;

  step_t : record
    valid : boolean;
    context : context_t;
    line : line_t;
    leaf : boolean;
    way : way_t;
    data : half_line_t;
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

  buffer_t : record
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
  buffer : buffer_t;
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

function pipeline_empty() : boolean;
begin
  return forall s : stage_t do !stage[s].valid end;
end;

-- A way whose leaf step has merged, or whose merged half line waits in the
-- buffer, can't be replaced, because that merge can't be undone.
function merged_way(w : way_t) : boolean;
begin
  return (buffer.valid & buffer.way = w)
    | (stage[3].valid & stage[3].leaf & stage[3].way = w)
    | (stage[4].valid & stage[4].leaf & stage[4].way = w);
end;

function held_way(w : way_t) : boolean;
begin
  return merged_way(w)
    | exists s : stage_t do s > 1 & stage[s].valid & stage[s].way = w end;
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
end;

procedure clear_entry(e : entry_t);
begin
  entry[e].busy := false;
  entry[e].returned := false;
  undefine entry[e].line;
end;

procedure clear_buffer();
begin
  buffer.valid := false;
  undefine buffer.way;
  undefine buffer.line;
  undefine buffer.data;
end;

procedure replay(s : stage_t);
begin
  context[stage[s].context].phase := Ready;
  clear_step(s);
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
  clear_buffer();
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

ruleset e : entry_t do
  rule "line read returns"
    entry[e].busy & !entry[e].returned & !write_pending(entry[e].line)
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

function allowed_victim(w : way_t) : boolean;
begin
  return !VICTIM_SPARES_MERGED_LEAF | !merged_way(w);
end;

-- A fill takes a way that no step holds where there is one. With no allowed way
-- left it wakes its walks and is not installed.
function victim_ok(fill : entry_choice_t; victim : way_t) : boolean;
begin
  if fill = 0 then
    return victim = 0;
  elsif resident(entry[fill].line) then
    return victim = 0;
  elsif exists w : way_t do allowed_victim(w) & !held_way(w) end then
    return allowed_victim(victim) & !held_way(victim);
  elsif exists w : way_t do allowed_victim(w) end then
    return allowed_victim(victim);
  else
    return victim = 0;
  end;
end;

-- one clock cycle

ruleset issue : context_choice_t; fill : entry_choice_t; victim : way_t; predict : line_choice_t do
  rule "clock"
    (issue = 0 | context[issue].phase = Ready)
    & (fill = 0 | (entry[fill].busy & entry[fill].returned))
    & victim_ok(fill, victim)
    & (predict = 0 | (stage[1].valid & !stage[1].leaf))
  ==>
  var next : array [stage_t] of step_t;
      held : buffer_t;
      fill_line : line_t;
      installed : boolean;
      write_back : boolean;
      block_issue : boolean;
      base : half_line_t;
      c : context_t;
      hit : boolean;
      hit_way : way_t;
      woken : array [context_t] of boolean;
  begin
    -- The fill wakes the contexts joined before this cycle's edge.
    for k : context_t do
      woken[k] := fill != 0 & context[k].phase = Joined;
      if woken[k] then
        woken[k] := context[k].entry = fill;
      end;
    end;

    installed := false;
    if fill != 0 then
      fill_line := entry[fill].line;
      installed := !resident(fill_line) & allowed_victim(victim);
    end;

    -- write back last cycle's merge when the bank is free
    held := buffer;
    write_back := buffer.valid & fill = 0 & !stage[2].valid;
    if write_back then
      cache[buffer.way].data := buffer.data;
      clear_buffer();
    elsif buffer.valid & !HOLD_MERGED_LEAF then
      -- no buffer: the merged line is lost and the leaf step goes round again
      clear_buffer();
      if stage[4].valid & stage[4].leaf then
        context[stage[4].context].phase := Ready;
        clear_step(4);
      end;
    end;

    -- stage 4: decode and next address
    if stage[4].valid then
      c := stage[4].context;
      if stage[4].leaf then
        context[c].phase := Finished;
      else
        context[c].level := context[c].level + 1;
        context[c].phase := Ready;
      end;
    end;

    -- stage 3: slot select and leaf merge
    next[4] := stage[3];
    if stage[3].valid then
      c := stage[3].context;
      base := stage[3].data;
      if MERGE_BYPASS & held.valid & held.way = stage[3].way then
        base := held.data;
      end;
      assert base = expected[stage[3].line] "step reads a stale half line";
      if stage[3].leaf then
        if buffer.valid & buffer.way != stage[3].way then
          -- the buffer still holds another half line: replay before merging
          context[c].phase := Ready;
          next[4].valid := false;
        else
          cover "second merge on a held half line" buffer.valid;
          base[context[c].slot] := c;
          expected[stage[3].line][context[c].slot] := c;
          buffer.valid := true;
          buffer.way := stage[3].way;
          buffer.line := stage[3].line;
          buffer.data := base;
          queue[queue_count].line := stage[3].line;
          queue[queue_count].slot := context[c].slot;
          queue[queue_count].value := c;
          queue_count := queue_count + 1;
        end;
      end;
    end;

    -- stage 2: half-line bank read
    next[3] := stage[2];
    if stage[2].valid then
      if fill != 0 then
        -- the fill owns both banks this cycle
        context[stage[2].context].phase := Ready;
        next[3].valid := false;
      else
        next[3].data := cache[stage[2].way].data;
      end;
    end;

    -- stage 1: tag, outstanding and fill-register compare
    next[2] := stage[1];
    if stage[1].valid then
      c := stage[1].context;
      hit := false;
      for w : way_t do
        if cache[w].valid & cache[w].line = stage[1].line then
          hit := true;
          hit_way := w;
        end;
      end;
      if FILL_REGISTER_COMPARE & fill != 0 & fill_line = stage[1].line then
        cover "step meets the fill of its line" true;
        if installed then
          next[2].way := victim;
        elsif hit then
          next[2].way := hit_way;
        else
          context[c].phase := Ready;
          next[2].valid := false;
        end;
      elsif hit then
        next[2].way := hit_way;
      else
        next[2].valid := false;
        context[c].phase := Ready;
        for e : entry_t do
          if entry[e].busy & entry[e].line = stage[1].line then
            context[c].phase := Joined;
            context[c].entry := e;
          end;
        end;
        for e : entry_t do
          if context[c].phase = Ready & !entry[e].busy then
            entry[e].busy := true;
            entry[e].line := stage[1].line;
            entry[e].returned := false;
            context[c].phase := Joined;
            context[c].entry := e;
          end;
        end;
      end;

      -- predictor prefetch
      if predict != 0 then
        if resident(predict) | outstanding(predict) then
          cover "prefetch of a present or outstanding line dropped" true;
        else
          for e : entry_t do
            if !entry[e].busy & !outstanding(predict) then
              entry[e].busy := true;
              entry[e].line := predict;
              entry[e].returned := false;
            end;
          end;
        end;
      end;
    end;

    -- fill: write both banks of the victim, replay steps on it, wake joined contexts
    if fill != 0 then
      if installed then
        cover "fill replaces a way held by a step" held_way(victim);
        for s : stage_t do
          if s > 1 & next[s].valid then
            if next[s].way = victim & !(next[s].leaf & s > 2)
               & !(s = 2 & stage[1].line = fill_line) then
              context[next[s].context].phase := Ready;
              next[s].valid := false;
            end;
          end;
        end;
        cache[victim].valid := true;
        cache[victim].line := fill_line;
        cache[victim].data := memory[fill_line];
        assert memory[fill_line] = expected[fill_line] "fill brings a stale line";
      end;
      for k : context_t do
        if woken[k] then
          context[k].phase := Ready;
          undefine context[k].entry;
        end;
      end;
      clear_entry(fill);
    end;

    -- A leaf step in stage 2 merges next cycle and writes back the cycle after,
    -- so the issue slot now is given up to keep stage 2 empty then. A held
    -- buffer gives up issue slots until it gets its bank cycle.
    block_issue := (stage[2].valid & stage[2].leaf) | (buffer.valid & !write_back);

    -- issue
    next[1].valid := false;
    if issue != 0 & !block_issue then
      c := issue;
      context[c].phase := InPipe;
      next[1].valid := true;
      next[1].context := c;
      next[1].line := context[c].path[context[c].level];
      next[1].leaf := context[c].level = LEVEL_COUNT - 1;
    end;

    -- latch the stages, keeping only the fields each one uses
    for s : stage_t do
      if next[s].valid then
        stage[s] := next[s];
        if s != 3 then
          undefine stage[s].data;
        end;
        if s = 1 then
          undefine stage[s].way;
        end;
      else
        clear_step(s);
      end;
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

invariant "a joined context waits on a busy entry"
  forall c : context_t do
    context[c].phase = Joined -> entry[context[c].entry].busy
  end;

invariant "the buffer belongs to the line in its way"
  buffer.valid -> (cache[buffer.way].valid & cache[buffer.way].line = buffer.line);

-- data

invariant "resident lines equal memory plus pending writes"
  forall w : way_t do
    cache[w].valid ->
      ((buffer.valid & buffer.way = w) | cache[w].data = expected[cache[w].line])
  end;

invariant "the buffer holds the current line"
  buffer.valid -> buffer.data = expected[buffer.line];

invariant "memory holds every write once the queue is empty"
  queue_count = 0 -> memory = expected;

-- deadlock

liveness "every walk finishes"
  forall c : context_t do context[c].phase = Idle | context[c].phase = Finished end;

-- orderings that must be reached

cover "two leaf steps on one half line, the first's write-back meets a fill"
  buffer.valid & stage[4].valid & stage[4].leaf
  & exists e : entry_t do entry[e].busy & entry[e].returned end;

cover "two walks merged into one line"
  queue_count = 2 & queue[0].line = queue[1].line;
