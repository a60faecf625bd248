-- ============================================================================
-- orw_slot_protocol.m : tile slot request and fill protocol
-- ============================================================================

-- Every step is one message or one state change, in any order. A lookup is
-- made only by a cell of the current frame, because the walker takes the
-- next start only once the pipeline is empty. The image of each request is a
-- ghost value that the hardware does not hold.

-- WIDE_BANKS at 1 gives the wide-bank build, whose write register is a
-- queue of one entry. make model checks both builds.
const
  WIDE_BANKS:    0;
  SLOTS:         3;
  TILES:         4;
  BEATS:         2;
  TERRAIN_BEATS: 2;
  ORDER_DEPTH:   3;
  QUEUE_DEPTH:   2 - WIDE_BANKS;
  FRAME_STARTS:  3;
  IMAGES:        4;

type
  slot_t:   scalarset(SLOTS);
  tile_t:   scalarset(TILES);
  image_t:  0..IMAGES - 1;
  beat_t:   0..TERRAIN_BEATS - 1;
  state_t:  enum {EMPTY, REQUESTED, FILLING, RESIDENT};

  slot_record: record
    state: state_t;
    tile:  tile_t;
    image: image_t;
    fresh: array [0..BEATS - 1] of boolean;
  end;

  request_record: record
    valid:   boolean;
    terrain: boolean;
    drop:    boolean;
    slot:    slot_t;
    tile:    tile_t;
    image:   image_t;
  end;

  write_record: record
    slot:  slot_t;
    beat:  beat_t;
    tile:  tile_t;
    image: image_t;
    mark:  boolean;
  end;

var
  slots:         array [slot_t] of slot_record;
  image:         image_t;
  frame_starts:  0..FRAME_STARTS;
  terrain_loads: 0..1;
  request:       request_record;
  order:         array [0..ORDER_DEPTH - 1] of request_record;
  order_count:   0..ORDER_DEPTH;
  beat:          beat_t;
  queue:         array [0..QUEUE_DEPTH - 1] of write_record;
  queue_count:   0..QUEUE_DEPTH;
  cell_valid:    boolean;
  cell_tiles:    array [0..1] of tile_t;

-- ----------------------------------------------------------------------------
-- Functions
-- ----------------------------------------------------------------------------

function parity(i: image_t): 0..1;
begin
  return i % 2;
end;

function live(s: slot_t): boolean;
begin
  return slots[s].state != EMPTY & parity(slots[s].image) = parity(image);
end;

function present(t: tile_t): boolean;
begin
  for s: slot_t do
    if live(s) & slots[s].tile = t then
      return true;
    endif;
  endfor;
  return false;
end;

function hit(s: slot_t; t: tile_t): boolean;
begin
  return slots[s].state = RESIDENT & slots[s].tile = t
       & parity(slots[s].image) = parity(image);
end;

function used_by_cell(s: slot_t): boolean;
begin
  return cell_valid & (hit(s, cell_tiles[0]) | hit(s, cell_tiles[1]));
end;

function references(s: slot_t): 0..ORDER_DEPTH + QUEUE_DEPTH + 1;
var count: 0..ORDER_DEPTH + QUEUE_DEPTH + 1;
begin
  count := 0;
  if request.valid & !request.terrain & !request.drop & request.slot = s then
    count := count + 1;
  endif;
  for i: 0..ORDER_DEPTH - 1 do
    if i < order_count & !order[i].terrain & !order[i].drop & order[i].slot = s then
      count := count + 1;
    endif;
  endfor;
  for i: 0..QUEUE_DEPTH - 1 do
    if i < queue_count & queue[i].mark & queue[i].slot = s then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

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
-- Start state
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  for s: slot_t do
    slots[s].state := EMPTY;
    undefine slots[s].tile;
    slots[s].image := 0;
    for w: 0..BEATS - 1 do
      slots[s].fresh[w] := false;
    endfor;
  endfor;
  image := 0;
  frame_starts := 0;
  terrain_loads := 0;
  undefine request;
  request.valid := false;
  undefine order;
  order_count := 0;
  beat := 0;
  undefine queue;
  queue_count := 0;
  cell_valid := false;
  undefine cell_tiles;
end;

-- ----------------------------------------------------------------------------
-- Cells and lookups
-- ----------------------------------------------------------------------------

ruleset first: tile_t; second: tile_t do
  rule "cell arrives"
    !cell_valid
  ==>
  begin
    cell_valid := true;
    cell_tiles[0] := first;
    cell_tiles[1] := second;
  end;
end;

rule "lookup"
  cell_valid
==>
var hits: 0..2;
begin
  hits := 0;
  for k: 0..1 do
    for s: slot_t do
      if hit(s, cell_tiles[k]) then
        assert slots[s].image = image "hit on a tile of another image";
        for w: 0..BEATS - 1 do
          assert slots[s].fresh[w] "hit on a slot whose data is not its own tile";
        endfor;
        hits := hits + 1;
      endif;
    endfor;
  endfor;
  if hits = 2 then
    cell_valid := false;
    undefine cell_tiles;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Requests
-- ----------------------------------------------------------------------------

-- Any empty slot, or any resident slot that the cell at T does not use, may
-- be the victim. That covers every victim policy of the hardware.
ruleset t: tile_t; v: slot_t do
  rule "request tile"
    !request.valid & order_count < ORDER_DEPTH & !present(t)
    & (slots[v].state = EMPTY | slots[v].state = RESIDENT & !used_by_cell(v))
  ==>
  begin
    slots[v].state := REQUESTED;
    slots[v].tile := t;
    slots[v].image := image;
    for w: 0..BEATS - 1 do
      slots[v].fresh[w] := false;
    endfor;
    request.valid := true;
    request.terrain := false;
    request.drop := false;
    request.slot := v;
    request.tile := t;
    request.image := image;
  end;
end;

rule "request terrain"
  !request.valid & order_count = 0 & queue_count = 0 & !cell_valid
  & terrain_loads = 0
==>
begin
  terrain_loads := terrain_loads + 1;
  undefine request;
  request.valid := true;
  request.terrain := true;
  request.drop := false;
end;

rule "request accepted"
  request.valid
==>
begin
  order[order_count] := request;
  order_count := order_count + 1;
  undefine request;
  request.valid := false;
end;

-- ----------------------------------------------------------------------------
-- Fill beats, in request order
-- ----------------------------------------------------------------------------

rule "fill beat"
  order_count > 0 & queue_count < QUEUE_DEPTH
==>
var head: request_record;
    last: boolean;
    s:    slot_t;
begin
  head := order[0];
  if head.terrain then
    last := beat = TERRAIN_BEATS - 1;
  else
    last := beat = BEATS - 1;
  endif;

  if !head.terrain & !head.drop then
    s := head.slot;
    assert slots[s].tile = head.tile & slots[s].image = head.image
      "fill beat for a slot that holds another tile";
    if beat = 0 then
      assert slots[s].state = REQUESTED "first beat for a slot not requested";
      slots[s].state := FILLING;
    else
      assert slots[s].state = FILLING "later beat for a slot not filling";
    endif;
    queue[queue_count].slot := s;
    queue[queue_count].beat := beat;
    queue[queue_count].tile := head.tile;
    queue[queue_count].image := head.image;
    queue[queue_count].mark := last;
    queue_count := queue_count + 1;
  endif;

  if last then
    pop_order();
    beat := 0;
  else
    beat := beat + 1;
  endif;
end;

rule "write leaves queue"
  queue_count > 0
==>
var entry: write_record;
begin
  entry := queue[0];
  assert slots[entry.slot].state != RESIDENT "write into a resident slot";
  slots[entry.slot].fresh[entry.beat] := slots[entry.slot].state != EMPTY
    & slots[entry.slot].tile = entry.tile & slots[entry.slot].image = entry.image;
  if entry.mark then
    assert slots[entry.slot].state = FILLING "last write for a slot not filling";
    slots[entry.slot].state := RESIDENT;
  endif;
  pop_queue();
end;

-- ----------------------------------------------------------------------------
-- Frame start with KEEP_TILES at 0
-- ----------------------------------------------------------------------------

rule "frame start"
  !cell_valid & frame_starts < FRAME_STARTS
==>
var new_parity: 0..1;
begin
  frame_starts := frame_starts + 1;
  image := (image + 1) % IMAGES;
  new_parity := parity(image);

  for s: slot_t do
    if slots[s].state != EMPTY & parity(slots[s].image) = new_parity then
      slots[s].state := EMPTY;
      undefine slots[s].tile;
      slots[s].image := 0;
      for w: 0..BEATS - 1 do
        slots[s].fresh[w] := false;
      endfor;
    endif;
  endfor;

  if request.valid & !request.terrain & parity(request.image) = new_parity then
    request.drop := true;
  endif;
  for i: 0..ORDER_DEPTH - 1 do
    if i < order_count & !order[i].terrain & parity(order[i].image) = new_parity then
      order[i].drop := true;
    endif;
  endfor;
  for i: 0..QUEUE_DEPTH - 1 do
    if i < queue_count & parity(queue[i].image) = new_parity then
      queue[i].mark := false;
    endif;
  endfor;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "one slot per tile and frame"
  forall s: slot_t do
    forall r: slot_t do
      s = r | !live(s) | !live(r) | slots[s].tile != slots[r].tile
    end
  end;

invariant "resident slot holds its own tile"
  forall s: slot_t do
    slots[s].state = RESIDENT ->
      forall w: 0..BEATS - 1 do slots[s].fresh[w] end
  end;

invariant "a pending slot has exactly one fill owed"
  forall s: slot_t do
    (slots[s].state = REQUESTED | slots[s].state = FILLING) = (references(s) = 1)
    & references(s) <= 1
  end;

liveness "the cell at T leaves"
  !cell_valid;
