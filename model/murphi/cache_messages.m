-- ---------------------------------------------------------------------------
-- cache_messages.m  Tag unit, fill unit and AXI read messages
-- ---------------------------------------------------------------------------

-- ===========================================================================
-- Sizes
-- ===========================================================================

const
  SLOTS   : 2;
  TILES   : 3;
  ROWS    : 2;
  BEATS   : 2;
  QUEUE   : 2;
  BURSTS  : 2;

  -- Known design errors for the fault runs, 0 for the design
  --   1  re-assignment over pending rows, completion compared on position
  --   2  re-assignment over pending rows, completion taken without compare
  --   3  row valid at its first beat
  --   4  prefetch guard taken when the prefetcher asks, not at lookup
  --   5  frame start without waiting for the fill unit
  --   6  lanes check tags while a frame start is waiting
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
  RowMask     : array [Row] of boolean;
  MaskCode    : 1..3;
  QueueCount  : 0..QUEUE;
  QueueIndex  : 0..QUEUE-1;
  BurstCount  : 0..BURSTS;
  BurstIndex  : 0..BURSTS-1;

  Word : record
    tile   : Tile;
    frame  : Frame;
  end;

  -- held stands for an age of the current line: a demand asked for the
  -- tile and the lanes have not yet read it
  TagEntry : record
    assigned : boolean;
    tile     : Tile;
    valid    : RowMask;
    pending  : RowMask;
    held     : boolean;
  end;

  FillRequest : record
    slot  : Slot;
    tile  : Tile;
    rows  : RowMask;
  end;

  Burst : record
    slot      : Slot;
    tile      : Tile;
    row       : Row;
    frame     : Frame;
    accepted  : boolean;
    beats     : Beat;
  end;

  Lookup : record
    valid  : boolean;
    tile   : Tile;
    rows   : RowMask;
  end;

  Window : record
    busy   : boolean;
    tile   : Tile;
    rows   : RowMask;
    asked  : boolean;
  end;

-- ===========================================================================
-- State
-- ===========================================================================

var
  tags      : array [Slot] of TagEntry;
  words     : array [Slot] of array [Row] of array [Beat] of Word;
  frame     : Frame;
  starting  : boolean;
  window    : Window;
  demand    : Lookup;
  prefetch  : Lookup;
  queue     : array [QueueIndex] of FillRequest;
  queued    : QueueCount;
  bursts    : array [BurstIndex] of Burst;
  issued    : BurstCount;

-- ===========================================================================
-- Helpers
-- ===========================================================================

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

function holds(s : Slot; t : Tile) : boolean;
begin
  return tags[s].assigned & tags[s].tile = t;
end;

function busy_slot(s : Slot) : boolean;
begin
  return exists r : Row do tags[s].pending[r] endexists;
end;

function hit(t : Tile; rows : RowMask) : boolean;
begin
  return holds(slot_of(t), t)
       & forall r : Row do !rows[r] | tags[slot_of(t)].valid[r] endforall;
end;

function covered(t : Tile; rows : RowMask) : boolean;
begin
  return holds(slot_of(t), t)
       & forall r : Row do
           !rows[r] | tags[slot_of(t)].valid[r] | tags[slot_of(t)].pending[r]
         endforall;
end;

function word_is(s : Slot; r : Row; b : Beat; t : Tile; f : Frame) : boolean;
begin
  return !isundefined(words[s][r][b].tile)
       & words[s][r][b].tile = t
       & words[s][r][b].frame = f;
end;

function fill_idle() : boolean;
begin
  return queued = 0 & issued = 0;
end;

-- A slot takes another tile only when none of its rows is pending
function may_reassign(s : Slot) : boolean;
begin
  return FAULT = 1 | FAULT = 2 | !busy_slot(s);
end;

-- ===========================================================================
-- Tag unit
-- ===========================================================================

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

-- The old words become undefined, so that a read of a word not written
-- since fails. Where a fill of the old tile may still be owed they are kept,
-- because its data is then legitimately there.
procedure reassign(s : Slot; t : Tile);
begin
  cover "re-assignment of a slot that held another tile" tags[s].assigned;
  tags[s].assigned := true;
  tags[s].tile := t;
  tags[s].held := false;
  for r : Row do
    tags[s].valid[r] := false;
    tags[s].pending[r] := false;
  end;
  if FAULT != 1 & FAULT != 2 then
    undefine words[s];
  end;
end;

procedure look_up(t : Tile; rows : RowMask; from_demand : boolean);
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

  if from_demand then
    tags[s].held := true;
  end;
end;

procedure row_done(s : Slot; t : Tile; r : Row);
begin
  if FAULT = 1 then
    if holds(s, t) then
      tags[s].valid[r] := true;
      tags[s].pending[r] := false;
    end;
  elsif FAULT = 2 then
    tags[s].valid[r] := true;
    tags[s].pending[r] := false;
  else
    if !(holds(s, t) & tags[s].pending[r]) then
      error "row completion for a row that is not pending";
    end;
    tags[s].valid[r] := true;
    tags[s].pending[r] := false;
  end;
end;

-- A demand for a slot whose other tile has pending rows waits
rule "tag unit serves the demand request"
  demand.valid & !starting & queued < QUEUE
  & (holds(slot_of(demand.tile), demand.tile)
     | may_reassign(slot_of(demand.tile)))
==>
  cover "demand re-assigns a slot that held another tile"
    tags[slot_of(demand.tile)].assigned
    & !holds(slot_of(demand.tile), demand.tile);
  look_up(demand.tile, demand.rows, true);
  demand.valid := false;
  undefine demand.tile;
  undefine demand.rows;
end;

-- The guard is taken here, against the state that the lookup changes. A
-- prefetch that fails it is dropped.
rule "tag unit serves a prefetch"
  prefetch.valid & !demand.valid & !starting & queued < QUEUE
==>
var s : Slot;
    allowed : boolean;
begin
  s := slot_of(prefetch.tile);
  allowed := holds(s, prefetch.tile)
           | (may_reassign(s) & (!tags[s].held | FAULT = 4));
  cover "prefetch dropped by the guard" !allowed;
  if allowed then
    if tags[s].assigned & !holds(s, prefetch.tile) then
      assert !(window.busy & window.asked & window.tile = tags[s].tile)
        "prefetch evicts the tile of a waiting demand miss";
    end;
    look_up(prefetch.tile, prefetch.rows, false);
  end;
  prefetch.valid := false;
  undefine prefetch.tile;
  undefine prefetch.rows;
end;

-- ===========================================================================
-- Lanes and prefetcher
-- ===========================================================================

ruleset t : Tile; m : MaskCode do
  rule "lanes take a window"
    !window.busy
  ==>
    window.busy := true;
    window.tile := t;
    window.rows := mask_of(m);
    window.asked := false;
  end;
end;

-- A hit reads at once; a miss asks, and asks again whenever the rows are
-- neither valid nor pending
rule "lanes check the window"
  window.busy & (!starting | FAULT = 6)
  & (hit(window.tile, window.rows)
     | (!demand.valid & (!window.asked | !covered(window.tile, window.rows))))
==>
var s : Slot;
begin
  s := slot_of(window.tile);
  if hit(window.tile, window.rows) then
    for r : Row do
      for b : Beat do
        if window.rows[r] then
          assert word_is(s, r, b, window.tile, frame)
            "read returns data of another tile or frame";
        end;
      end;
    end;
    tags[s].held := false;
    window.busy := false;
    window.asked := false;
    undefine window.tile;
    undefine window.rows;
  else
    demand.valid := true;
    demand.tile := window.tile;
    demand.rows := window.rows;
    window.asked := true;
  end;
end;

ruleset t : Tile; m : MaskCode do
  rule "prefetcher asks for a tile"
    !prefetch.valid
    & (FAULT != 4 | holds(slot_of(t), t) | !tags[slot_of(t)].held)
  ==>
    prefetch.valid := true;
    prefetch.tile := t;
    prefetch.rows := mask_of(m);
  end;
end;

-- ===========================================================================
-- Fill unit and AXI
-- ===========================================================================

rule "fill unit issues a read burst"
  queued > 0 & issued < BURSTS & (issued = 0 | bursts[issued - 1].accepted)
==>
var r : Row;
    left : boolean;
begin
  r := (queue[0].rows[0] ? 0 : 1);
  bursts[issued].slot := queue[0].slot;
  bursts[issued].tile := queue[0].tile;
  bursts[issued].row := r;
  bursts[issued].frame := frame;
  bursts[issued].accepted := false;
  bursts[issued].beats := 0;
  issued := issued + 1;
  queue[0].rows[r] := false;
  left := exists i : Row do queue[0].rows[i] endexists;
  if !left then
    pop_request();
  end;
end;

rule "memory accepts the read address"
  issued > 0 & !bursts[issued - 1].accepted
==>
  bursts[issued - 1].accepted := true;
end;

-- axi_rready is high, so a beat is written in the step that returns it
rule "memory returns a beat"
  issued > 0 & bursts[0].accepted
==>
var s : Slot;
    t : Tile;
    r : Row;
    b : Beat;
    last : boolean;
begin
  s := bursts[0].slot;
  t := bursts[0].tile;
  r := bursts[0].row;
  b := bursts[0].beats;
  last := (b = BEATS - 1);

  -- write
  if tags[s].valid[r] then
    error "fill writes a word of a valid row";
  end;
  words[s][r][b].tile := t;
  words[s][r][b].frame := bursts[0].frame;

  -- completion
  if FAULT = 3 & b = 0 then
    row_done(s, t, r);
  end;
  if last then
    for i : BurstIndex do
      if i + 1 < issued then
        bursts[i] := bursts[i + 1];
      end;
    end;
    issued := issued - 1;
    undefine bursts[issued];
    if FAULT != 3 then
      row_done(s, t, r);
    end;
  else
    bursts[0].beats := b + 1;
  end;
end;

-- ===========================================================================
-- Frame start
-- ===========================================================================

rule "sync_frame"
  !starting & !window.busy & !demand.valid
==>
  cover "frame start waits for the fill unit" !fill_idle();
  starting := true;
  frame := 1 - frame;
end;

rule "tag unit invalidates the tags for the new frame"
  starting & (fill_idle() | FAULT = 5)
==>
  for s : Slot do
    if FAULT != 5 then
      assert forall r : Row do !tags[s].pending[r] endforall
        "row pending at frame start";
    end;
    tags[s].assigned := false;
    undefine tags[s].tile;
    tags[s].held := false;
    for r : Row do
      tags[s].valid[r] := false;
      tags[s].pending[r] := false;
    end;
  end;
  if FAULT != 5 then
    undefine words;
  end;
  starting := false;
end;

-- ===========================================================================
-- Start state
-- ===========================================================================

startstate
begin
  for s : Slot do
    tags[s].assigned := false;
    undefine tags[s].tile;
    tags[s].held := false;
    for r : Row do
      tags[s].valid[r] := false;
      tags[s].pending[r] := false;
    end;
  end;
  undefine words;
  frame := 0;
  starting := false;
  window.busy := false;
  window.asked := false;
  undefine window.tile;
  undefine window.rows;
  demand.valid := false;
  undefine demand.tile;
  undefine demand.rows;
  prefetch.valid := false;
  undefine prefetch.tile;
  undefine prefetch.rows;
  undefine queue;
  queued := 0;
  undefine bursts;
  issued := 0;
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
  starting
  | forall s : Slot do
      forall r : Row do
        !tags[s].valid[r]
        | forall b : Beat do word_is(s, r, b, tags[s].tile, frame) endforall
      endforall
    endforall;

-- Every pending row has exactly one fill on its way, and every fill
-- belongs to a pending row of the tile that its slot holds
invariant "pending row has one fill"
  FAULT = 1 | FAULT = 2
  | forall s : Slot do
      forall r : Row do
        tags[s].pending[r]
        = ((exists i : QueueIndex do
              i < queued & queue[i].slot = s & queue[i].rows[r]
            endexists)
           != (exists i : BurstIndex do
                 i < issued & bursts[i].slot = s & bursts[i].row = r
               endexists))
      endforall
    endforall;

invariant "fill belongs to the slot's tile"
  FAULT = 1 | FAULT = 2
  | (forall i : QueueIndex do
       i >= queued | holds(queue[i].slot, queue[i].tile)
     endforall
     & forall i : BurstIndex do
         i >= issued
         | (holds(bursts[i].slot, bursts[i].tile)
            & tags[bursts[i].slot].pending[bursts[i].row])
       endforall);

cover "demand waits for another tile's fills"
  demand.valid & !holds(slot_of(demand.tile), demand.tile)
  & busy_slot(slot_of(demand.tile));

liveness "every window is served"
  !window.busy;

liveness "every frame start completes"
  !starting;
