-- ============================================================================
-- bank_pipeline.m
-- Bank combiner and table read-modify-write pipeline
-- ============================================================================

-- Not modelled: the queue and its bypass (pairs arrive in the Q+1 register),
-- drain reads, clear on drain, zeroing, BIST, resets, and values other than
-- one marked pair (the control never depends on a value), and throughput.

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  ENTRIES     : 3;     -- combiner entries
  INDICES     : 4;     -- local indices in use, mapped below
  ADDER_BUSY  : 2;     -- combiner adder stages
  ROW_LEFT    : 4;     -- countdown for a row leaving C this cycle
  STALL_LIMIT : 4;     -- cycles in a row that C may hold its work

type
  entry_id_t : 0..ENTRIES-1;
  index_t    : 0..INDICES-1;
  count_t    : 0..ROW_LEFT;

  entry_t : record
    valid : boolean;
    index : index_t;
    sum   : boolean;       -- holds the marked pair
    add   : boolean;       -- marked pair in the combiner adder
    busy  : 0..ADDER_BUSY;
    count : count_t;       -- row in flight
  end;

  stage_t : record
    valid : boolean;
    index : index_t;
    mark  : boolean;       -- victim sum holds the marked pair
    old   : boolean;       -- row read holds the marked pair
  end;

  pair_t : record
    valid : boolean;
    index : index_t;
    mark  : boolean;
  end;

  stage_id_t : enum { S_R, S_D, S_A1, S_A2, S_W };

var
  head        : pair_t;
  entry       : array [entry_id_t] of entry_t;
  stage       : array [stage_id_t] of stage_t;
  flushing    : boolean;

  -- checker state
  issued      : boolean;
  mark_index  : index_t;
  table_mark  : boolean;
  stall       : 0..STALL_LIMIT;

-- ----------------------------------------------------------------------------
-- Index mapping
-- ----------------------------------------------------------------------------

-- Index 0 and 1 share macro 0 row 0 (halves 0 and 1), index 2 is macro 0
-- row 1, index 3 is macro 1 row 0.
function macro_of(i : index_t) : 0..1;
begin
  if i = 3 then
    return 1;
  endif;
  return 0;
end;

function row_of(i : index_t) : 0..2;
begin
  switch i
  case 0, 1:
    return 0;
  case 2:
    return 1;
  else
    return 2;
  endswitch;
end;

-- ----------------------------------------------------------------------------
-- Combiner decisions, from registered state
-- ----------------------------------------------------------------------------

function eligible(e : entry_id_t) : boolean;
begin
  if !entry[e].valid then
    return false;
  endif;
  if entry[e].busy != 0 | entry[e].count != 0 then
    return false;
  endif;
  if stage[S_A2].valid then
    if macro_of(stage[S_A2].index) = macro_of(entry[e].index) then
      return false;
    endif;
  endif;
  return true;
end;

function any_eligible() : boolean;
begin
  return exists e : entry_id_t do eligible(e) endexists;
end;

function hit_exists() : boolean;
begin
  return exists e : entry_id_t do
    entry[e].valid & entry[e].index = head.index & entry[e].busy = 0
  endexists;
end;

function free_exists() : boolean;
begin
  return exists e : entry_id_t do !entry[e].valid endexists;
end;

function head_taken() : boolean;
begin
  if !head.valid then
    return false;
  endif;
  return hit_exists() | free_exists() | any_eligible();
end;

function victim_needed() : boolean;
begin
  if flushing then
    return any_eligible();
  endif;
  if !head.valid then
    return false;
  endif;
  return !hit_exists() & !free_exists() & any_eligible();
end;

function pipeline_empty() : boolean;
begin
  return forall s : stage_id_t do !stage[s].valid endforall;
end;

function mark_count() : 0..16;
var
  n : 0..16;
begin
  n := 0;
  if head.valid & head.mark then
    n := n + 1;
  endif;
  for e : entry_id_t do
    if entry[e].valid then
      if entry[e].sum then
        n := n + 1;
      endif;
      if entry[e].busy != 0 then
        if entry[e].add then
          n := n + 1;
        endif;
      endif;
    endif;
  endfor;
  for s : stage_id_t do
    if stage[s].valid & stage[s].mark then
      n := n + 1;
    endif;
  endfor;
  if table_mark then
    n := n + 1;
  endif;
  return n;
end;

-- ----------------------------------------------------------------------------
-- Start: idle bank
-- ----------------------------------------------------------------------------

startstate "idle"
  head.valid := false;
  undefine head.index;
  undefine head.mark;
  for e : entry_id_t do
    undefine entry[e];
    entry[e].valid := false;
  endfor;
  for s : stage_id_t do
    undefine stage[s];
    stage[s].valid := false;
  endfor;
  flushing := false;
  issued := false;
  undefine mark_index;
  table_mark := false;
  stall := 0;
endstartstate;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------

-- Input: 0 none, 1 to 4 a pair, 5 to 8 the marked pair, 9 flush command.
ruleset input : 0..9; victim : entry_id_t do
rule "cycle"
  (input >= 1 & input <= 8 -> !flushing & (!head.valid | head_taken()))
  & (input >= 5 & input <= 8 -> !issued)
  & (input = 9 -> !flushing & !head.valid)
  & (victim_needed() -> eligible(victim))
  & (!victim_needed() -> victim = 0)
==>
var
  now       : array [stage_id_t] of stage_t;
  was       : array [entry_id_t] of entry_t;
  leaving   : stage_t;
  taken     : boolean;
  slot      : entry_id_t;
  found     : boolean;
  row_count : count_t;
  can_evict : boolean;
begin
  now := stage;
  was := entry;
  can_evict := any_eligible();
  taken := false;
  undefine leaving;
  leaving.valid := false;

  -- read and write checks
  if now[S_R].valid then
    for s : stage_id_t do
      if s != S_R & now[s].valid then
        assert macro_of(now[s].index) != macro_of(now[S_R].index)
             | row_of(now[s].index) != row_of(now[S_R].index)
             "row read while its write is pending";
      endif;
    endfor;
    if now[S_W].valid then
      assert macro_of(now[S_W].index) != macro_of(now[S_R].index)
             "read and write on one macro";
    endif;
  endif;

  -- W: the whole row is written back
  if now[S_W].valid & issued then
    if row_of(now[S_W].index) = row_of(mark_index) & macro_of(now[S_W].index) = macro_of(mark_index) then
      if now[S_W].index = mark_index & now[S_W].mark then
        assert !now[S_W].old "update counted twice in the table";
        table_mark := true;
      else
        table_mark := now[S_W].old;
      endif;
    endif;
  endif;

  -- combiner adder and row countdowns
  for e : entry_id_t do
    if entry[e].valid then
      if entry[e].busy != 0 then
        entry[e].busy := entry[e].busy - 1;
        if entry[e].busy = 0 then
          if entry[e].add then
            assert !entry[e].sum "update counted twice in the combiner";
            entry[e].sum := true;
          endif;
          undefine entry[e].add;
        endif;
      endif;
      if entry[e].count != 0 then
        entry[e].count := entry[e].count - 1;
      endif;
    endif;
  endfor;

  -- C: hit, allocation or eviction
  if head.valid & !flushing then
    found := false;
    for e : entry_id_t do
      if !found & was[e].valid & was[e].index = head.index & was[e].busy = 0 then
        found := true;
        slot := e;
      endif;
    endfor;

    if found then
      entry[slot].busy := ADDER_BUSY;
      entry[slot].add := head.mark;
      taken := true;
    else
      for e : entry_id_t do
        if !found & !was[e].valid then
          found := true;
          slot := e;
        endif;
      endfor;
      if !found & can_evict then
        found := true;
        slot := victim;
        leaving.valid := true;
        leaving.index := was[slot].index;
        leaving.mark := was[slot].sum;
      endif;
      if found then
        row_count := 0;
        for s : stage_id_t do
          if now[s].valid & (s = S_R | s = S_D | s = S_A1) then
            if macro_of(now[s].index) = macro_of(head.index) & row_of(now[s].index) = row_of(head.index) then
              switch s
              case S_R:
                if row_count < 3 then row_count := 3; endif;
              case S_D:
                if row_count < 2 then row_count := 2; endif;
              else
                if row_count < 1 then row_count := 1; endif;
              endswitch;
            endif;
          endif;
        endfor;
        undefine entry[slot];
        entry[slot].valid := true;
        entry[slot].index := head.index;
        entry[slot].sum := head.mark;
        entry[slot].busy := 0;
        entry[slot].count := row_count;
        taken := true;
      endif;
    endif;

  elsif flushing & can_evict then
    leaving.valid := true;
    leaving.index := was[victim].index;
    leaving.mark := was[victim].sum;
    undefine entry[victim];
    entry[victim].valid := false;
  endif;

  -- every entry on the leaving row, the new one included
  if leaving.valid then
    for e : entry_id_t do
      if entry[e].valid then
        if macro_of(entry[e].index) = macro_of(leaving.index) & row_of(entry[e].index) = row_of(leaving.index) then
          entry[e].count := ROW_LEFT;
        endif;
      endif;
    endfor;
  endif;

  -- R, D, A1, A2, W
  stage[S_W] := now[S_A2];
  stage[S_A2] := now[S_A1];
  stage[S_A1] := now[S_D];
  stage[S_D] := now[S_R];
  if now[S_R].valid then
    stage[S_D].old := false;
    if issued then
      if macro_of(now[S_R].index) = macro_of(mark_index) & row_of(now[S_R].index) = row_of(mark_index) then
        stage[S_D].old := table_mark;
      endif;
    endif;
  endif;
  stage[S_R] := leaving;
  if !leaving.valid then
    undefine stage[S_R];
    stage[S_R].valid := false;
  endif;

  -- stalls, bounded so that a waiting pair and a flush always finish
  if (head.valid & !flushing & !taken)
     | (flushing & !leaving.valid & exists e : entry_id_t do was[e].valid endexists) then
    assert stall < STALL_LIMIT "C stalled too long";
    stall := stall + 1;
  else
    stall := 0;
  endif;

  -- input register
  if taken | !head.valid then
    undefine head;
    head.valid := false;
    if input >= 1 & input <= 8 then
      head.valid := true;
      head.index := (input - 1) % INDICES;
      head.mark := input >= 5;
      if input >= 5 then
        issued := true;
        mark_index := head.index;
      endif;
    endif;
  endif;

  -- flush
  if input = 9 then
    flushing := true;
  elsif flushing then
    if !(exists e : entry_id_t do entry[e].valid endexists) & pipeline_empty() then
      assert !issued | table_mark "flush left an accepted pair out of the table";
      flushing := false;
    endif;
  endif;
endrule;
endruleset;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "every accepted pair is counted once"
  mark_count() = (issued ? 1 : 0);
