-- ============================================================================
-- orw_lookup_pipeline.m : stage T lookup, bank ports and fill queues
-- ============================================================================

-- One core clock takes two steps: the inputs of the cycle are chosen, then
-- the registers are clocked. Bank contents are kept as the tile whose data
-- each word holds. All banks share one write queue control and one arbiter
-- state, as the hardware keeps them in lock-step.

-- WIDE_BANKS at 1 gives the wide-bank build: the fill writes port 0 from a
-- write register of one entry, the warp reads port 1, and no arbiter
-- stands between them. make model checks both builds.
const
  WIDE_BANKS:  0;
  SLOTS:       3;
  TILES:       4;
  BEATS:       2;
  ORDER_DEPTH: 3;
  QUEUE_DEPTH: 2 - WIDE_BANKS;

type
  slot_t:   scalarset(SLOTS);
  tile_t:   scalarset(TILES);
  beat_t:   0..BEATS - 1;
  state_t:  enum {EMPTY, REQUESTED, FILLING, RESIDENT};
  source_t: enum {NONE, DEMAND, PREFETCH};
  step_t:   enum {INPUTS, CLOCK};
  weight_t: enum {WEIGHT_ZERO, WEIGHT_FULL, WEIGHT_MIXED};

  slot_record: record
    state: state_t;
    tile:  tile_t;
  end;

  order_record: record
    slot: slot_t;
    tile: tile_t;
  end;

  write_record: record
    slot: slot_t;
    beat: beat_t;
    tile: tile_t;
    mark: boolean;
  end;

var
  step:             step_t;
  weight:           weight_t;

  -- cycle inputs
  fill_top:         boolean;
  fill_offered:     boolean;
  request_taken:    boolean;
  issue:            boolean;
  victim:           slot_t;

  -- stage T
  t_cell:           boolean;
  t_fresh:          boolean;
  t_tiles:          array [0..1] of tile_t;
  t_prefetch:       boolean;
  t_prefetch_tile:  tile_t;
  missed:           boolean;

  -- slots and bank words
  slots:            array [slot_t] of slot_record;
  content:          array [slot_t] of array [beat_t] of tile_t;

  -- prefetch point, region and requests
  prefetch_valid:   boolean;
  prefetch_tile:    tile_t;
  region_valid:     boolean;
  region_tile:      tile_t;
  candidate:        source_t;
  candidate_tile:   tile_t;
  request_valid:    boolean;
  request_slot:     slot_t;
  request_tile:     tile_t;

  -- fill order and write queue
  order:            array [0..ORDER_DEPTH - 1] of order_record;
  order_count:      0..ORDER_DEPTH;
  beat:             beat_t;
  fill_ready:       boolean;
  queue:            array [0..QUEUE_DEPTH - 1] of write_record;
  queue_count:      0..QUEUE_DEPTH;

  -- registered bank port inputs
  write_valid:      boolean;
  write_entry:      write_record;
  read_valid:       boolean;
  read_slots:       array [0..1] of slot_t;
  read_tiles:       array [0..1] of tile_t;

-- ----------------------------------------------------------------------------
-- Lookup
-- ----------------------------------------------------------------------------

function hit(s: slot_t; t: tile_t): boolean;
begin
  return slots[s].state = RESIDENT & slots[s].tile = t;
end;

function pending(s: slot_t; t: tile_t): boolean;
begin
  return (slots[s].state = REQUESTED | slots[s].state = FILLING) & slots[s].tile = t;
end;

function tile_hit(t: tile_t): boolean;
begin
  return exists s: slot_t do hit(s, t) end;
end;

function tile_pending(t: tile_t): boolean;
begin
  return exists s: slot_t do pending(s, t) end;
end;

function all_hit(): boolean;
begin
  return t_cell & tile_hit(t_tiles[0]) & tile_hit(t_tiles[1]);
end;

function in_use(s: slot_t): boolean;
begin
  return t_cell & (hit(s, t_tiles[0]) | hit(s, t_tiles[1]));
end;

function need(k: 0..1): boolean;
begin
  return t_cell & !tile_hit(t_tiles[k]) & !tile_pending(t_tiles[k]);
end;

-- ----------------------------------------------------------------------------
-- Bank arbiter, fill is requester 0 and the warp requester 1
-- ----------------------------------------------------------------------------

function warp_request(): boolean;
begin
  return t_cell & !missed;
end;

function fill_request(): boolean;
begin
  return queue_count > 0;
end;

function grant(i: 0..1): boolean;
var request: array [0..1] of boolean;
    code:    array [0..1] of array [0..1] of boolean;
    q:       array [0..1] of boolean;
    a:       boolean;
begin
  request[0] := fill_request();
  request[1] := warp_request();
  if WIDE_BANKS = 1 then
    return request[i];
  endif;
  code[0][0] := true;
  code[1][0] := true;
  code[0][1] := fill_top;
  code[1][1] := !fill_top;
  for y: 0..1 do
    q[y] := (request[0] & code[0][y]) | (request[1] & code[1][y]);
  endfor;
  a := (q[0] != code[i][0]) | (q[1] != code[i][1]);
  return request[i] & !a;
end;

function advance(): boolean;
begin
  return !t_cell | all_hit() & grant(1);
end;

-- ----------------------------------------------------------------------------
-- Request issue
-- ----------------------------------------------------------------------------

function present(t: tile_t): boolean;
begin
  return exists s: slot_t do slots[s].state != EMPTY & slots[s].tile = t end;
end;

function can_issue(): boolean;
begin
  return candidate != NONE & !present(candidate_tile) & !request_valid
       & order_count < ORDER_DEPTH;
end;

function any_empty(): boolean;
begin
  return exists s: slot_t do slots[s].state = EMPTY end;
end;

function spare(s: slot_t): boolean;
begin
  return slots[s].state = RESIDENT & !in_use(s);
end;

-- An empty slot goes first. Among resident slots the choice stands for the
-- row-based age that this model does not keep.
function victim_allowed(v: slot_t): boolean;
begin
  if any_empty() then
    return slots[v].state = EMPTY;
  endif;
  return spare(v);
end;

function issue_optional(): boolean;
begin
  if !can_issue() then
    return true;
  endif;
  if candidate = DEMAND then
    return !exists s: slot_t do victim_allowed(s) end;
  endif;
  return !any_empty();
end;

-- ----------------------------------------------------------------------------
-- Queues
-- ----------------------------------------------------------------------------

procedure pop_order();
begin
  for i: 0..ORDER_DEPTH - 2 do
    order[i] := order[i + 1];
  endfor;
  undefine order[ORDER_DEPTH - 1];
  order_count := order_count - 1;
end;

-- A while loop, because the wide-bank build's queue of one entry would
-- give a for loop an empty range, which the compiler refuses.
procedure pop_queue();
var i: 0..QUEUE_DEPTH;
begin
  i := 0;
  while i + 1 < QUEUE_DEPTH do
    queue[i] := queue[i + 1];
    i := i + 1;
  end;
  undefine queue[QUEUE_DEPTH - 1];
  queue_count := queue_count - 1;
end;

-- ----------------------------------------------------------------------------
-- Clock
-- ----------------------------------------------------------------------------

procedure clock(new_cell: boolean; first: tile_t; second: tile_t;
                new_prefetch: boolean; prefetch_to: tile_t);
var grant_fill:   boolean;
    grant_warp:   boolean;
    moves:        boolean;
    hit_all:      boolean;
    accept:       boolean;
    last:         boolean;
    head:         order_record;
    leaving:      write_record;
    next_source:  source_t;
    next_tile:    tile_t;
begin
  -- falling edge: the write lands, then read data is sampled
  if read_valid then
    for k: 0..1 do
      for w: beat_t do
        assert !(write_valid & write_entry.slot = read_slots[k] & write_entry.beat = w)
          "read and write of one word at one edge";
      endfor;
    endfor;
  endif;
  if write_valid then
    content[write_entry.slot][write_entry.beat] := write_entry.tile;
  endif;
  if read_valid then
    for k: 0..1 do
      for w: beat_t do
        assert !isundefined(content[read_slots[k]][w])
             & content[read_slots[k]][w] = read_tiles[k]
          "window read another tile's data";
      endfor;
    endfor;
  endif;

  -- cycle logic
  grant_fill := grant(0);
  grant_warp := grant(1);
  if WIDE_BANKS = 0 then
    assert !(grant_fill & grant_warp) "two grants on one bank port";
  endif;
  assert fill_request() & !warp_request() -> grant_fill "lone fill not granted";
  assert warp_request() & !fill_request() -> grant_warp "lone warp not granted";
  hit_all := all_hit();
  moves := advance();
  accept := fill_offered & fill_ready;
  last := beat = BEATS - 1;
  if order_count > 0 then
    head := order[0];
  else
    undefine head;
  endif;

  next_source := NONE;
  undefine next_tile;
  if need(0) then
    next_source := DEMAND;
    next_tile := t_tiles[0];
  elsif need(1) then
    next_source := DEMAND;
    next_tile := t_tiles[1];
  elsif region_valid then
    next_source := PREFETCH;
    next_tile := region_tile;
  endif;

  -- bank port 0 and the write queue
  if grant_fill then
    leaving := queue[0];
    write_valid := true;
    write_entry := leaving;
    assert slots[leaving.slot].state = FILLING "write into a slot not filling";
    if leaving.mark then
      slots[leaving.slot].state := RESIDENT;
    endif;
    pop_queue();
  else
    write_valid := false;
    undefine write_entry;
  endif;

  -- fill beat
  if accept then
    assert order_count > 0 "fill beat with no response owed";
    assert slots[head.slot].tile = head.tile "fill beat for a slot of another tile";
    if beat = 0 then
      assert slots[head.slot].state = REQUESTED "first beat for a slot not requested";
      slots[head.slot].state := FILLING;
    else
      assert slots[head.slot].state = FILLING "later beat for a slot not filling";
    endif;
    queue[queue_count].slot := head.slot;
    queue[queue_count].beat := beat;
    queue[queue_count].tile := head.tile;
    queue[queue_count].mark := last;
    queue_count := queue_count + 1;
    if last then
      pop_order();
      beat := 0;
    else
      beat := beat + 1;
    endif;
  endif;

  -- request channel
  if request_valid & request_taken then
    order[order_count].slot := request_slot;
    order[order_count].tile := request_tile;
    order_count := order_count + 1;
    request_valid := false;
    undefine request_slot;
    undefine request_tile;
  endif;
  if issue then
    assert slots[victim].state = EMPTY | slots[victim].state = RESIDENT "victim in use";
    slots[victim].state := REQUESTED;
    slots[victim].tile := candidate_tile;
    request_valid := true;
    request_slot := victim;
    request_tile := candidate_tile;
  endif;

  -- The write register empties at every edge in the wide-bank build.
  fill_ready := order_count > 0 & (WIDE_BANKS = 1 | queue_count < QUEUE_DEPTH);

  -- bank reads of a cell that leaves T
  if t_cell & moves then
    read_valid := true;
    for k: 0..1 do
      for s: slot_t do
        if hit(s, t_tiles[k]) then
          read_slots[k] := s;
        endif;
      endfor;
      read_tiles[k] := t_tiles[k];
    endfor;
  else
    read_valid := false;
    undefine read_slots;
    undefine read_tiles;
  endif;

  -- request candidates
  candidate := next_source;
  if next_source = NONE then
    undefine candidate_tile;
  else
    candidate_tile := next_tile;
  endif;
  -- The region's tile is any tile, chosen with the cell at T, so it stands
  -- for whichever region tile the hardware names two cycles later.
  region_valid := prefetch_valid;
  if prefetch_valid then
    region_tile := prefetch_tile;
  else
    undefine region_tile;
  endif;
  if t_cell & t_fresh & t_prefetch then
    prefetch_valid := true;
    prefetch_tile := t_prefetch_tile;
  else
    prefetch_valid := false;
    undefine prefetch_tile;
  endif;

  -- stage T
  missed := t_cell & !hit_all;
  t_prefetch := false;
  undefine t_prefetch_tile;
  if moves then
    t_fresh := new_cell;
    t_cell := new_cell;
    if new_cell then
      t_tiles[0] := first;
      t_tiles[1] := second;
      t_prefetch := new_prefetch;
      if new_prefetch then
        t_prefetch_tile := prefetch_to;
      endif;
    else
      undefine t_tiles;
    endif;
  else
    t_fresh := false;
  endif;

  -- clear the cycle inputs
  fill_top := false;
  fill_offered := false;
  request_taken := false;
  issue := false;
  undefine victim;
  step := INPUTS;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

ruleset setting: weight_t do
  startstate "reset"
  begin
    if WIDE_BANKS = 1 then
      weight := WEIGHT_ZERO;
    else
      weight := setting;
    endif;
    step := INPUTS;
    fill_top := false;
    fill_offered := false;
    request_taken := false;
    issue := false;
    undefine victim;
    t_cell := false;
    t_fresh := false;
    undefine t_tiles;
    t_prefetch := false;
    undefine t_prefetch_tile;
    missed := false;
    for s: slot_t do
      slots[s].state := EMPTY;
      undefine slots[s].tile;
    endfor;
    undefine content;
    prefetch_valid := false;
    undefine prefetch_tile;
    region_valid := false;
    undefine region_tile;
    candidate := NONE;
    undefine candidate_tile;
    request_valid := false;
    undefine request_slot;
    undefine request_tile;
    undefine order;
    order_count := 0;
    beat := 0;
    fill_ready := false;
    undefine queue;
    queue_count := 0;
    write_valid := false;
    undefine write_entry;
    read_valid := false;
    undefine read_slots;
    undefine read_tiles;
  end;
end;

-- ----------------------------------------------------------------------------
-- Cycle inputs
-- ----------------------------------------------------------------------------

-- ARB_WEIGHT 0 and 16 fix the code for the whole run. Any other weight gives
-- the fill the highest code in some cycles of the phase and not in others.
function top_allowed(top: boolean): boolean;
begin
  if WIDE_BANKS = 1 then
    return !top;
  endif;
  switch weight
    case WEIGHT_ZERO: return !top;
    case WEIGHT_FULL: return top;
  else
    return !top | fill_request() & warp_request();
  endswitch;
end;

ruleset top: boolean; offered: boolean; taken: boolean do
  rule "inputs, no request issued"
    step = INPUTS & issue_optional()
    & top_allowed(top)
    & (!offered | fill_ready)
    & (!taken | request_valid)
  ==>
  begin
    fill_top := top;
    fill_offered := offered;
    request_taken := taken;
    issue := false;
    step := CLOCK;
  end;

  ruleset v: slot_t do
    rule "inputs, request issued"
      step = INPUTS & can_issue() & victim_allowed(v)
      & top_allowed(top)
      & (!offered | fill_ready)
      & (!taken | request_valid)
    ==>
    begin
      fill_top := top;
      fill_offered := offered;
      request_taken := taken;
      issue := true;
      victim := v;
      step := CLOCK;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Clock edge, with the next cell when T advances
-- ----------------------------------------------------------------------------

rule "clock, no new cell"
  step = CLOCK
==>
var unused: tile_t;
begin
  undefine unused;
  clock(false, unused, unused, false, unused);
end;

ruleset first: tile_t; second: tile_t do
  rule "clock, new cell"
    step = CLOCK & advance()
  ==>
  var unused: tile_t;
  begin
    undefine unused;
    clock(true, first, second, false, unused);
  end;

  ruleset ahead: tile_t do
    rule "clock, new cell with prefetch"
      step = CLOCK & advance()
    ==>
    begin
      clock(true, first, second, true, ahead);
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "one slot per tile"
  forall s: slot_t do
    forall r: slot_t do
      s = r | slots[s].state = EMPTY | slots[r].state = EMPTY
      | slots[s].tile != slots[r].tile
    end
  end;

invariant "resident slot holds its own tile"
  step = INPUTS ->
    forall s: slot_t do
      slots[s].state = RESIDENT ->
        forall w: beat_t do
          !isundefined(content[s][w]) & content[s][w] = slots[s].tile
          | write_valid & write_entry.slot = s & write_entry.beat = w
        end
    end;

-- A fresh cell at T means that the previous one has left.
liveness "the cell at T leaves"
  !t_cell | t_fresh;
