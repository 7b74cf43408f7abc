-- ---------------------------------------------------------------------------
-- tag_pipeline.m  Tag check to bank read, cycle by cycle
-- ---------------------------------------------------------------------------

-- ===========================================================================
-- Sizes
-- ===========================================================================

const
  SLOTS   : 2;
  TILES   : 3;
  ROWS    : 2;
  BEATS   : 2;
  LINES   : 4;
  GROUPS  : 6;
  QUEUE   : 2;
  BURSTS  : 2;

  -- Known design errors for the fault runs, 0 for the design
  --   1  lookup sees the pending bit that the cycle's completion clears,
  --      and the completion's valid bit is set after the lookup
  --   2  tag stage sends its request once and does not repeat it
  --   3  row valid at its first beat
  --   4  wide-source clause also for a prefetch of a later line
  FAULT   : 0;

-- ===========================================================================
-- Types
-- ===========================================================================

type
  Slot        : 0..SLOTS-1;
  Tile        : 0..TILES-1;
  Row         : 0..ROWS-1;
  Beat        : 0..BEATS-1;
  Frame       : 0..1;
  Line        : 0..LINES-1;
  LinePos     : 0..LINES;
  GroupIndex  : 0..GROUPS-1;
  GroupCount  : 0..GROUPS;
  Delay       : 0..3;

  -- read on the current line, on the previous line, or older
  Age         : 0..2;
  RowMask     : array [Row] of boolean;
  MaskCode    : 1..3;
  QueueCount  : 0..QUEUE;
  QueueIndex  : 0..QUEUE-1;
  BurstCount  : 0..BURSTS;
  BurstIndex  : 0..BURSTS-1;

  Group : record
    valid  : boolean;
    index  : GroupIndex;
    row    : Row;
    asked  : boolean;
  end;

  Read : record
    valid  : boolean;
    slot   : Slot;
    row    : Row;
    tile   : Tile;
    frame  : Frame;
  end;

  Demand : record
    valid  : boolean;
    tile   : Tile;
    row    : Row;
  end;

  Word : record
    tile   : Tile;
    frame  : Frame;
  end;

  TagEntry : record
    assigned  : boolean;
    tile      : Tile;
    valid     : RowMask;
    pending   : RowMask;
    age       : Age;
  end;

  FillRequest : record
    slot  : Slot;
    tile  : Tile;
    rows  : RowMask;
  end;

  Burst : record
    valid  : boolean;
    slot   : Slot;
    tile   : Tile;
    row    : Row;
    frame  : Frame;
    sent   : Beat;
  end;

  ReadBeat : record
    valid  : boolean;
    slot   : Slot;
    tile   : Tile;
    row    : Row;
    frame  : Frame;
    beat   : Beat;
    last   : boolean;
  end;

-- ===========================================================================
-- State
-- ===========================================================================

var
  frame         : Frame;
  sync_pending  : boolean;

  -- front end, skid and tag stage
  step          : GroupCount;
  front         : Group;
  stall         : boolean;
  skid          : Group;
  check         : Group;
  check_line    : Line;
  issued        : GroupCount;
  read          : Read;
  demand        : Demand;

  -- tag unit
  tags          : array [Slot] of TagEntry;
  since         : array [Slot] of Delay;
  words         : array [Slot] of array [Row] of array [Beat] of Word;

  -- prefetcher
  fetch         : GroupCount;

  -- fill unit
  queue         : array [QueueIndex] of FillRequest;
  queued        : QueueCount;
  address       : Burst;
  bursts        : array [BurstIndex] of Burst;
  outstanding   : BurstCount;
  beat          : ReadBeat;

-- ===========================================================================
-- Scene
-- ===========================================================================

-- A tile's number is its tile column, and all three lie in one tile row, so
-- the wide-source clause of the guard applies. Tiles 0 and 2 share slot 0.
-- Line 0 ends in tile 0 and line 1 starts to its right, so that a prefetch
-- may take slot 0 while the last read of tile 0 is still in flight. Line 2
-- starts with tile 0 while line 1 still needs tile 2.
function walk_tile(k : GroupIndex) : Tile;
begin
  switch k
    case 0: return 0;
    case 1: return 1;
    case 2: return 2;
    case 3: return 0;
    case 4: return 1;
    else return 2;
  end;
end;

function walk_line(k : GroupIndex) : Line;
begin
  switch k
    case 0: return 0;
    case 1: return 1;
    case 2: return 1;
    case 3: return 2;
    case 4: return 2;
    else return 3;
  end;
end;

function slot_of(t : Tile) : Slot;
begin
  return t % SLOTS;
end;

function mask_of(m : MaskCode) : RowMask;
var rows : RowMask;
begin
  rows[0] := (m % 2 = 1);
  rows[1] := (m >= 2);
  return rows;
end;

function row_mask(r : Row) : RowMask;
var rows : RowMask;
begin
  for i : Row do
    rows[i] := (i = r);
  end;
  return rows;
end;

-- ===========================================================================
-- Helpers
-- ===========================================================================

function holds(s : Slot; t : Tile) : boolean;
begin
  return tags[s].assigned & tags[s].tile = t;
end;

function busy_slot(s : Slot) : boolean;
begin
  return exists r : Row do tags[s].pending[r] endexists;
end;

function word_is(s : Slot; r : Row; b : Beat; t : Tile; f : Frame) : boolean;
begin
  return !isundefined(words[s][r][b].tile)
       & words[s][r][b].tile = t
       & words[s][r][b].frame = f;
end;

function oldest() : GroupCount;
begin
  if check.valid then
    return check.index;
  elsif skid.valid then
    return skid.index;
  elsif front.valid then
    return front.index;
  else
    return step;
  end;
end;

-- Lanes past column c on the current line, seen from the group at position
function passed(c : Tile; position : GroupCount) : boolean;
begin
  if isundefined(check_line) then
    return false;
  end;
  return position = GROUPS
       | walk_line(position) > check_line
       | (walk_line(position) = check_line & walk_tile(position) > c);
end;

-- Old tile finished: older than the previous line, or read on the previous
-- line and passed on this one. For aliasing tiles of one tile row also a
-- passed tile, or one beyond the new tile, when the new tile is for the
-- current line.
function finished(s : Slot; t : Tile; l : Line; position : GroupCount)
  : boolean;
var old : Tile;
begin
  if !tags[s].assigned then
    return true;
  end;
  if isundefined(check_line) then
    return false;
  end;
  old := tags[s].tile;
  return tags[s].age = 2
       | (tags[s].age = 1 & passed(old, position))
       | ((l = check_line | FAULT = 4)
          & (passed(old, position) | old > t));
end;

function fill_idle() : boolean;
begin
  return queued = 0 & !address.valid & outstanding = 0 & !beat.valid;
end;

-- ===========================================================================
-- Tag unit
-- ===========================================================================

-- Only a slot with no pending row is re-assigned, so no fill of the old
-- tile is still owed. The old words become undefined, so that a read of a
-- word not written since fails.
procedure reassign(s : Slot; t : Tile);
begin
  cover "re-assignment with a read of the slot in flight"
    read.valid & read.slot = s;
  tags[s].assigned := true;
  tags[s].tile := t;
  tags[s].age := 0;
  for r : Row do
    tags[s].valid[r] := false;
    tags[s].pending[r] := false;
  end;
  since[s] := 0;
  undefine words[s];
end;

procedure look_up(t : Tile; rows : RowMask);
var s : Slot;
    fresh : RowMask;
    need : boolean;
begin
  s := slot_of(t);
  if !holds(s, t) then
    reassign(s, t);
  end;

  need := false;
  for r : Row do
    fresh[r] := rows[r] & !tags[s].valid[r] & !tags[s].pending[r];
    if fresh[r] then
      tags[s].pending[r] := true;
      need := true;
    end;
  end;

  if need then
    assert queued < QUEUE "fill queue overflow";
    queue[queued].slot := s;
    queue[queued].tile := t;
    queue[queued].rows := fresh;
    queued := queued + 1;
  end;
end;

procedure pop_request();
begin
  for i : QueueIndex do
    if i + 1 < queued then
      queue[i] := queue[i + 1];
    end;
  end;
  queued := queued - 1;
  undefine queue[queued];
end;

-- ===========================================================================
-- Clock cycle
-- ===========================================================================

-- room: output buffer has a free entry; ready: axi_arready; answer: the
-- memory drives a beat; sync: sync_frame; row: pixel row of the group
-- stepped this cycle; offer: the prefetcher presents its next request;
-- rows: that request's row mask. sync_frame is offered only after the last
-- group is stepped, because an earlier one is held pending the same way.
ruleset room : boolean; ready : boolean; answer : boolean; sync : boolean;
        row : Row; offer : boolean; rows : MaskCode do
rule "clock"
  (!room | check.valid)
  & (!offer | fetch < GROUPS)
  & (!ready | address.valid)
  & (!answer | outstanding > 0)
  & (!sync | (!sync_pending & step = GROUPS))
  & (row = 0 | (!stall & step < GROUPS))
  & (rows = 1 | offer)
==>
var
  position      : GroupCount;
  current       : LinePos;
  tile          : Tile;
  slot          : Slot;
  hit           : boolean;
  issue         : boolean;
  want          : boolean;
  writing       : boolean;
  completing    : boolean;
  done_slot     : Slot;
  done_tile     : Tile;
  done_row      : Row;
  had_room      : boolean;
  was_busy      : array [Slot] of boolean;
  needs_lookup  : boolean;
  demand_slot   : Slot;
  next_beat     : ReadBeat;
  next_check    : Group;
  next_skid     : Group;
  incoming      : boolean;
  free          : boolean;
  fetch_slot    : Slot;
  fetch_tile    : Tile;
  fetch_line    : Line;
  fetch_mask    : RowMask;
  allowed       : boolean;
  fresh         : boolean;
  r             : Row;
  left          : boolean;
begin
  -- lanes' position for the prefetch guard
  position := oldest();
  if position = GROUPS then
    current := LINES;
  else
    current := walk_line(position);
  end;
  for s : Slot do
    was_busy[s] := busy_slot(s);
  end;

  -- tag check; a lane whose rows are not valid asks every cycle
  hit := false;
  issue := false;
  want := false;
  if check.valid then
    tile := walk_tile(check.index);
    slot := slot_of(tile);
    hit := holds(slot, tile) & tags[slot].valid[check.row];
    issue := hit & room;
    want := !hit;
    if FAULT = 2 then
      want := want & !check.asked;
    end;
  end;

  -- fill write of the registered beat
  writing := beat.valid;
  completing := false;
  if writing then
    done_slot := beat.slot;
    done_tile := beat.tile;
    done_row := beat.row;
    if !(holds(beat.slot, beat.tile) & tags[beat.slot].pending[beat.row]) then
      error "fill writes a slot or row that its tile does not own";
    end;
    if since[beat.slot] < 3 then
      error "fill write within 3 cycles of the slot's re-assignment";
    end;
    completing := (FAULT = 3 & beat.beat = 0) | (FAULT != 3 & beat.last);
  end;

  -- macro samples the read in flight
  if read.valid then
    if writing & beat.slot = read.slot & beat.row = read.row then
      error "fill write and lane read meet on one word";
    end;
    for b : Beat do
      assert word_is(read.slot, read.row, b, read.tile, read.frame)
        "read returns data of another tile or frame";
    end;
  end;
  if writing then
    words[beat.slot][beat.row][beat.beat].tile := beat.tile;
    words[beat.slot][beat.row][beat.beat].frame := beat.frame;
  end;

  -- read channel into the beat register
  undefine next_beat;
  next_beat.valid := false;
  if answer then
    next_beat.valid := true;
    next_beat.slot := bursts[0].slot;
    next_beat.tile := bursts[0].tile;
    next_beat.row := bursts[0].row;
    next_beat.frame := bursts[0].frame;
    next_beat.beat := bursts[0].sent;
    next_beat.last := (bursts[0].sent = BEATS - 1);
    if bursts[0].sent = BEATS - 1 then
      for i : BurstIndex do
        if i + 1 < outstanding then
          bursts[i] := bursts[i + 1];
        end;
      end;
      outstanding := outstanding - 1;
      undefine bursts[outstanding];
    else
      bursts[0].sent := bursts[0].sent + 1;
    end;
  end;
  beat := next_beat;

  -- read address channel
  if address.valid & ready then
    bursts[outstanding] := address;
    bursts[outstanding].sent := 0;
    outstanding := outstanding + 1;
    undefine address;
    address.valid := false;
  end;

  had_room := queued < QUEUE;
  if !address.valid & queued > 0 & outstanding < BURSTS then
    r := (queue[0].rows[0] ? 0 : 1);
    address.valid := true;
    address.slot := queue[0].slot;
    address.tile := queue[0].tile;
    address.row := r;
    address.frame := frame;
    undefine address.sent;
    queue[0].rows[r] := false;
    left := exists i : Row do queue[0].rows[i] endexists;
    if !left then
      pop_request();
    end;
  end;

  -- tag unit: completion, read, then one lookup
  for s : Slot do
    if since[s] < 3 then
      since[s] := since[s] + 1;
    end;
  end;

  if completing then
    if !(holds(done_slot, done_tile) & tags[done_slot].pending[done_row]) then
      error "row completion for a row that is not pending";
    end;
    if FAULT != 1 then
      tags[done_slot].valid[done_row] := true;
      tags[done_slot].pending[done_row] := false;
    else
      tags[done_slot].pending[done_row] := false;
      was_busy[done_slot] := busy_slot(done_slot);
    end;
  end;

  if issue then
    tags[slot].age := 0;
  end;

  -- prefetcher skips what the lanes have reached
  if fetch < position then
    fetch := position;
  end;

  -- A demand that needs a lookup takes the cycle, and waits by asking
  -- again while the slot has pending rows of another tile or the queue is
  -- full. A demand whose rows are all valid or pending only sets the age.
  needs_lookup := false;
  if demand.valid then
    demand_slot := slot_of(demand.tile);
    if holds(demand_slot, demand.tile) then
      tags[demand_slot].age := 0;
    end;
    needs_lookup := !holds(demand_slot, demand.tile)
                  | !(tags[demand_slot].valid[demand.row]
                      | tags[demand_slot].pending[demand.row]);
  end;
  if needs_lookup then
    cover "demand waits for another tile's fills"
      !holds(demand_slot, demand.tile) & was_busy[demand_slot];
    if had_room & (holds(demand_slot, demand.tile) | !was_busy[demand_slot]) then
      look_up(demand.tile, row_mask(demand.row));
    end;
  elsif offer & fetch < GROUPS & walk_line(fetch) <= current + 1 & had_room then
    fetch_tile := walk_tile(fetch);
    fetch_line := walk_line(fetch);
    fetch_slot := slot_of(fetch_tile);
    fetch_mask := mask_of(rows);
    fresh := !holds(fetch_slot, fetch_tile)
           | exists i : Row do
               fetch_mask[i] & !tags[fetch_slot].valid[i]
               & !tags[fetch_slot].pending[i]
             endexists;
    allowed := holds(fetch_slot, fetch_tile)
             | (!was_busy[fetch_slot]
                & finished(fetch_slot, fetch_tile, fetch_line, position));
    cover "prefetch dropped by the guard" fresh & !allowed;
    if fresh & allowed then
      if tags[fetch_slot].assigned & !holds(fetch_slot, fetch_tile) then
        cover "prefetch re-assigns a tile passed on this line"
          tags[fetch_slot].age = 1
          & passed(tags[fetch_slot].tile, position);
        for k : GroupIndex do
          if k >= position & k < fetch & walk_tile(k) = tags[fetch_slot].tile then
            error "prefetch evicts a tile needed before the one it brings";
          end;
        end;
      end;
      look_up(fetch_tile, fetch_mask);
    end;
    fetch := fetch + 1;
  end;

  if completing & FAULT = 1 then
    tags[done_slot].valid[done_row] := true;
  end;

  -- read in flight
  if issue then
    if check.index != issued then
      error "groups issue out of order";
    end;
    issued := issued + 1;
    read.valid := true;
    read.slot := slot;
    read.row := check.row;
    read.tile := tile;
    read.frame := frame;
  else
    undefine read;
    read.valid := false;
  end;

  -- demand request, registered
  if want then
    demand.valid := true;
    demand.tile := tile;
    demand.row := check.row;
  else
    undefine demand;
    demand.valid := false;
  end;

  -- tag stage, skid and registered stall
  incoming := front.valid & !stall;
  free := !check.valid | issue;
  next_check := check;
  if want & FAULT = 2 then
    next_check.asked := true;
  end;
  next_skid := skid;
  if free then
    if skid.valid then
      next_check := skid;
      if incoming then
        next_skid := front;
      else
        undefine next_skid;
        next_skid.valid := false;
      end;
    elsif incoming then
      next_check := front;
    else
      undefine next_check;
      next_check.valid := false;
    end;
  elsif incoming then
    if skid.valid then
      error "skid register overflow";
    end;
    cover "group waits in the skid register" true;
    next_skid := front;
  end;

  -- ages move on when a group of a new line enters the tag stage
  if next_check.valid & (!check.valid | next_check.index != check.index) then
    if isundefined(check_line) | walk_line(next_check.index) != check_line then
      for s : Slot do
        if tags[s].assigned & tags[s].age < 2 then
          tags[s].age := tags[s].age + 1;
        end;
      end;
      check_line := walk_line(next_check.index);
    end;
  end;
  check := next_check;
  skid := next_skid;

  -- front end steps when the registered stall is low
  if !stall then
    if step < GROUPS then
      front.valid := true;
      front.index := step;
      front.row := row;
      front.asked := false;
      step := step + 1;
    else
      undefine front;
      front.valid := false;
    end;
  end;
  stall := skid.valid;

  -- frame start
  if sync then
    sync_pending := true;
  end;
  if sync_pending & step = GROUPS & !front.valid & !skid.valid & !check.valid
     & !read.valid & !demand.valid & fill_idle() then
    for s : Slot do
      for i : Row do
        assert !tags[s].pending[i] "row pending at frame start";
        tags[s].valid[i] := false;
      end;
      tags[s].assigned := false;
      undefine tags[s].tile;
      undefine tags[s].age;
    end;
    undefine words;
    undefine check_line;
    frame := 1 - frame;
    sync_pending := false;
    step := 0;
    issued := 0;
    fetch := 0;
  end;
end;
end;

-- ===========================================================================
-- Start state
-- ===========================================================================

startstate
begin
  frame := 0;
  sync_pending := false;
  step := 0;
  undefine front;
  front.valid := false;
  stall := false;
  undefine skid;
  skid.valid := false;
  undefine check;
  check.valid := false;
  undefine check_line;
  issued := 0;
  undefine read;
  read.valid := false;
  undefine demand;
  demand.valid := false;
  for s : Slot do
    tags[s].assigned := false;
    undefine tags[s].tile;
    undefine tags[s].age;
    for r : Row do
      tags[s].valid[r] := false;
      tags[s].pending[r] := false;
    end;
    since[s] := 3;
  end;
  undefine words;
  fetch := 0;
  undefine queue;
  queued := 0;
  undefine address;
  address.valid := false;
  undefine bursts;
  outstanding := 0;
  undefine beat;
  beat.valid := false;
end;

-- ===========================================================================
-- Properties
-- ===========================================================================

invariant "valid and pending exclusive"
  forall s : Slot do
    forall r : Row do
      !(tags[s].valid[r] & tags[s].pending[r])
    endforall
  endforall;

invariant "valid row holds its own tile"
  forall s : Slot do
    forall r : Row do
      !tags[s].valid[r]
      | forall b : Beat do word_is(s, r, b, tags[s].tile, frame) endforall
    endforall
  endforall;

invariant "at most two bursts outstanding"
  outstanding + (address.valid ? 1 : 0) <= BURSTS;

-- A finished frame has passed every group through the tag check
liveness "every frame finishes"
  step = GROUPS & !front.valid & !skid.valid & !check.valid;
