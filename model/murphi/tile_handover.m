-- ============================================================================
-- tile_handover.m : tile buffer hand-over between splat issue and drain
-- ============================================================================

-- ============================================================================
-- Configuration
-- ============================================================================

const
  VIEWS      : 2;   -- views sharing one drain
  LINE_TILES : 3;   -- most tiles of a line
  PIPE_DEPTH : 2;   -- operations and marks in flight in one view
  FAULT      : 0;   -- 0 for none, else one of the faults below

  -- Faults, each expected to fail one check
  NO_INTERLOCK    : 1;    -- splat issue ignores the release
  DRAIN_AT_ISSUE  : 2;    -- positions count as done when issued
  RECORD_ANY_TILE : 3;    -- the record takes the first pixels of any tile
  RUN_WAITS_NEXT  : 4;    -- trailing run waits for the next tile's drain
  EARLY_CREDIT    : 5;    -- credits flow during the post-reset clear
  OP_INTERLOCK    : 6;    -- only an operation waits for the release
  RUN_EARLY       : 7;    -- trailing run waits only for its own tile
  EXTRA_MARK      : 8;    -- a line end in EDGE also sends the complete mark
  NO_CLEAR        : 9;    -- no post-reset clear
  RELEASE_AT_READ : 10;   -- release once read, before the tile is emitted

  -- Abstract pixels of a tile, in drain order
  FIRST  : 0;   -- first 64 pixels
  T0     : 1;   -- last pixels, lower
  T1     : 2;   -- last pixels, upper
  PIXELS : 3;

-- ============================================================================
-- Types
-- ============================================================================

type
  view_t   : scalarset(VIEWS);
  buffer_t : 0..1;
  tile_t   : 0..3;                 -- tile count modulo 4
  index_t  : 0..LINE_TILES-1;      -- tile within the line
  pixel_t  : 0..PIXELS-1;
  count_t  : 0..PIXELS;

  -- Position zones of tile k: EDGE reaches the end of tile k-1 and the first
  -- pixels of tile k, AHEAD the first pixels of tile k, MIDDLE the end.
  zone_t  : enum { EDGE, AHEAD, MIDDLE };
  op_t    : enum { HEAD_OP, TAIL_OP };
  word_t  : enum { HOLE, COVERED, JUNK };
  owner_t : enum { CLEARING, SPLAT, DRAIN };
  mark_t  : enum { COMPLETE, READY, LINE_END };

  entry_t : record
    is_op : boolean;
    tile  : tile_t;
    op    : op_t;        -- operation
    mark  : mark_t;      -- mark
    zone  : zone_t;      -- line-end mark
    index : index_t;     -- line-end mark
  end;

  pipe_t : record
    entry : array [0..PIPE_DEPTH-1] of entry_t;
    count : 0..PIPE_DEPTH;
  end;

  release_t : record
    entry : array [0..1] of tile_t;
    count : 0..2;
  end;

  tile_info : record
    complete : boolean;
    ready    : boolean;
    last     : boolean;
    extent   : count_t;
  end;

-- ============================================================================
-- State
-- ============================================================================

-- Only the first pixels of a tile are stored, since the trailing-run record
-- depends on them. The drain reads the end of a tile as either a hole or a
-- covered pixel, whatever was written.
var
  -- Tile buffers
  first       : array [view_t] of array [buffer_t] of word_t;
  owner       : array [buffer_t] of owner_t;
  held        : array [buffer_t] of tile_t;
  cleared     : count_t;

  -- Position stream
  started     : boolean;
  zone        : zone_t;
  zone_tile   : index_t;
  line_base   : tile_t;
  line_end    : boolean;
  zone_done   : array [view_t] of boolean;
  zone_ops    : array [view_t] of array [op_t] of boolean;

  -- Splat issue, bank pipeline and trailing-run record
  free_for    : array [buffer_t] of tile_t;
  releases    : release_t;
  pipe        : array [view_t] of pipe_t;
  lead        : array [view_t] of tile_t;
  lead_used   : array [view_t] of boolean;

  -- Drain
  info        : array [view_t] of array [tile_t] of tile_info;
  last_mark   : array [view_t] of mark_t;
  last_tile   : array [view_t] of tile_t;
  drain       : tile_t;
  draining    : boolean;
  extent      : count_t;
  emitted     : count_t;
  read        : array [view_t] of count_t;
  seen        : array [view_t] of array [pixel_t] of boolean;
  credit      : boolean;

-- ============================================================================
-- Helpers
-- ============================================================================

function Buffer(tile : tile_t) : buffer_t;
begin
  return tile % 2;
end;

function Next(tile : tile_t) : tile_t;
begin
  return (tile + 1) % 4;
end;

function ZoneTile() : tile_t;
begin
  return (line_base + zone_tile) % 4;
end;

function Reaches(op : op_t) : boolean;
begin
  switch zone
  case EDGE:   return op = HEAD_OP | zone_tile > 0;
  case AHEAD:  return op = HEAD_OP;
  case MIDDLE: return op = TAIL_OP;
  endswitch;
end;

function Target(op : op_t) : tile_t;
begin
  if zone = EDGE & op = TAIL_OP then
    return (ZoneTile() + 3) % 4;
  endif;
  return ZoneTile();
end;

-- A position waits until the buffer of the highest tile it can reach is
-- released, whether or not it has an operation in that tile.
function Holds() : boolean;
begin
  if FAULT = NO_INTERLOCK | FAULT = OP_INTERLOCK then
    return true;
  endif;
  return free_for[Buffer(ZoneTile())] = ZoneTile();
end;

function Pending(v : view_t; b : buffer_t) : boolean;
begin
  for i : 0..PIPE_DEPTH-1 do
    if i < pipe[v].count then
      if pipe[v].entry[i].is_op then
        if Buffer(pipe[v].entry[i].tile) = b then
          return true;
        endif;
      endif;
    endif;
  endfor;
  return false;
end;

procedure Push(v : view_t; e : entry_t);
begin
  pipe[v].entry[pipe[v].count] := e;
  pipe[v].count := pipe[v].count + 1;
end;

procedure Pop(v : view_t);
begin
  for i : 0..PIPE_DEPTH-1 do
    if i + 1 < PIPE_DEPTH then
      pipe[v].entry[i] := pipe[v].entry[i + 1];
    endif;
  endfor;
  undefine pipe[v].entry[PIPE_DEPTH - 1];
  pipe[v].count := pipe[v].count - 1;
end;

procedure Release(tile : tile_t);
var
  b : buffer_t;
begin
  b        := Buffer(tile);
  owner[b] := SPLAT;
  held[b]  := (tile + 2) % 4;
  releases.entry[releases.count] := tile;
  releases.count := releases.count + 1;
end;

-- ============================================================================
-- Drain side of the marks
-- ============================================================================

-- A mark out of position order, or for a tile still in use, is an
-- unexpected message.
procedure Receive(v : view_t; e : entry_t);
var
  previous : tile_t;
  expected : boolean;
begin
  previous := (e.tile + 3) % 4;
  switch e.mark
  case COMPLETE:
    expected := (last_mark[v] = READY | last_mark[v] = LINE_END)
                & last_tile[v] = previous & !info[v][e.tile].complete;
    info[v][e.tile].complete := true;

  -- A tile without a trailing run can be drained before its run mark.
  case READY:
    expected := last_mark[v] = COMPLETE & last_tile[v] = e.tile;
    if e.tile != (drain + 3) % 4 then
      info[v][e.tile].ready := true;
    endif;

  -- The line-end mark stands in for the mark of its own zone.
  case LINE_END:
    if e.index = 0 then
      expected := last_mark[v] = LINE_END & last_tile[v] = previous;
    else
      switch e.zone
      case EDGE:
        expected := last_tile[v] = (e.tile + 2) % 4
                    & ((last_mark[v] = READY & e.index > 1)
                       | (last_mark[v] = LINE_END & e.index = 1))
                    & !info[v][previous].complete;
        info[v][previous].complete := true;
        info[v][previous].ready    := true;
      case AHEAD:
        expected := last_mark[v] = COMPLETE & last_tile[v] = previous;
        if previous != (drain + 3) % 4 then
          info[v][previous].ready := true;
        endif;
      case MIDDLE:
        expected := last_mark[v] = READY & last_tile[v] = previous;
      endswitch;
    endif;
    expected := expected & !info[v][e.tile].complete;
    info[v][e.tile].complete := true;
    info[v][e.tile].ready    := true;
    info[v][e.tile].last     := true;
    if e.zone = MIDDLE then
      info[v][e.tile].extent := PIXELS;
    else
      info[v][e.tile].extent := 1;
    endif;
  endswitch;

  if !expected then
    error "unexpected message";
  endif;
  last_mark[v] := e.mark;
  last_tile[v] := e.tile;
end;

-- A trailing run of the drained tile is emitted only after this.
function RunReady() : boolean;
begin
  if FAULT = RUN_EARLY then
    return forall v : view_t do info[v][drain].complete endforall;
  endif;
  if FAULT = RUN_WAITS_NEXT then
    return forall v : view_t do
      info[v][drain].last | info[v][Next(drain)].complete
    endforall;
  endif;
  return forall v : view_t do info[v][drain].ready endforall;
end;

-- The next pixel to emit in view v is a hole whose run reaches the end of
-- the tile, and every pixel of that run has been read.
function Trailing(v : view_t) : boolean;
begin
  if read[v] != extent | read[v] <= emitted then
    return false;
  endif;
  return forall p : pixel_t do p < emitted | p >= read[v] | !seen[v][p] endforall;
end;

-- The fill of the next pixel to emit is known in view v.
function Decided(v : view_t) : boolean;
begin
  if read[v] <= emitted then
    return false;
  endif;
  if Trailing(v) then
    return RunReady();
  endif;
  return exists p : pixel_t do p >= emitted & p < read[v] & seen[v][p] endexists;
end;

-- ============================================================================
-- Start state
-- ============================================================================

ruleset ends : boolean do
  startstate "reset"
  begin
    for b : buffer_t do
      owner[b]    := CLEARING;
      held[b]     := b;
      free_for[b] := b;
    endfor;
    undefine releases.entry;
    releases.count := 0;
    for v : view_t do
      for b : buffer_t do
        first[v][b] := JUNK;
      endfor;
      for t : tile_t do
        info[v][t].complete := false;
        info[v][t].ready    := false;
        info[v][t].last     := false;
        undefine info[v][t].extent;
      endfor;
      zone_done[v] := false;
      for o : op_t do
        zone_ops[v][o] := false;
      endfor;
      undefine pipe[v].entry;
      pipe[v].count := 0;
      undefine lead[v];
      lead_used[v] := false;
      last_mark[v] := LINE_END;
      last_tile[v] := 3;
      read[v]      := 0;
      undefine seen[v];
    endfor;
    cleared := 0;
    started := FAULT = EARLY_CREDIT;
    if FAULT = NO_CLEAR then
      for b : buffer_t do
        owner[b] := SPLAT;
      endfor;
      cleared := PIXELS;
      started := true;
    endif;
    zone      := EDGE;
    zone_tile := 0;
    line_base := 0;
    line_end  := ends;
    drain     := 0;
    draining  := false;
    undefine extent;
    emitted   := 0;
    credit    := true;
  end;
end;

-- ============================================================================
-- Post-reset clear
-- ============================================================================

rule "clear word"
  cleared < PIXELS
==>
begin
  if cleared = FIRST then
    for v : view_t do
      for b : buffer_t do
        first[v][b] := HOLE;
      endfor;
    endfor;
  endif;
  cleared := cleared + 1;
  if cleared = PIXELS then
    for b : buffer_t do
      owner[b] := SPLAT;
    endfor;
    started := true;
  endif;
end;

-- ============================================================================
-- Position stream
-- ============================================================================

ruleset ends : boolean do
  rule "next zone"
    started & forall v : view_t do zone_done[v] endforall
    & !(!ends & zone = AHEAD & zone_tile = LINE_TILES - 1 & !line_end)
  ==>
  begin
    if line_end then
      line_base := (line_base + zone_tile + 1) % 4;
      zone      := EDGE;
      zone_tile := 0;
    else
      switch zone
      case EDGE:   zone := AHEAD;
      case AHEAD:  zone := MIDDLE;
      case MIDDLE: zone := EDGE; zone_tile := zone_tile + 1;
      endswitch;
    endif;
    line_end := ends;
    for v : view_t do
      zone_done[v] := false;
      for o : op_t do
        zone_ops[v][o] := false;
      endfor;
    endfor;
  end;
end;

-- ============================================================================
-- Splat issue
-- ============================================================================

ruleset v : view_t; o : op_t do
  rule "issue operation"
    started & !zone_done[v] & Holds() & Reaches(o) & !zone_ops[v][o]
    & pipe[v].count < PIPE_DEPTH
    & (FAULT = NO_INTERLOCK | free_for[Buffer(Target(o))] = Target(o))
  ==>
  var
    e : entry_t;
  begin
    undefine e;
    e.is_op := true;
    e.tile  := Target(o);
    e.op    := o;
    Push(v, e);
    zone_ops[v][o] := true;
  end;
end;

ruleset v : view_t do
  rule "finish zone"
    started & !zone_done[v] & Holds() & pipe[v].count < PIPE_DEPTH
  ==>
  var
    e     : entry_t;
    marks : boolean;
  begin
    undefine e;
    marks   := true;
    e.is_op := false;
    if line_end then
      e.mark  := LINE_END;
      e.tile  := ZoneTile();
      e.zone  := zone;
      e.index := zone_tile;
    elsif zone = EDGE & zone_tile > 0 then
      e.mark := COMPLETE;
      e.tile := (ZoneTile() + 3) % 4;
    elsif zone = AHEAD & zone_tile > 0 then
      e.mark := READY;
      e.tile := (ZoneTile() + 3) % 4;
    else
      marks := false;
    endif;

    if FAULT = EXTRA_MARK & line_end & zone = EDGE & zone_tile > 0 & pipe[v].count = 0 then
      e.mark := COMPLETE;
      e.tile := (ZoneTile() + 3) % 4;
      Push(v, e);
      e.mark := LINE_END;
      e.tile := ZoneTile();
    endif;

    if marks then
      if FAULT = DRAIN_AT_ISSUE then
        Receive(v, e);
      else
        Push(v, e);
      endif;
    endif;
    zone_done[v] := true;
  end;
end;

rule "take release"
  releases.count > 0
==>
var
  tile : tile_t;
  b    : buffer_t;
begin
  tile := releases.entry[0];
  b    := Buffer(tile);
  if free_for[b] != tile then
    error "unexpected message";
  endif;
  free_for[b] := (tile + 2) % 4;
  undefine releases.entry[0];
  if releases.count = 2 then
    releases.entry[0] := releases.entry[1];
    undefine releases.entry[1];
  endif;
  releases.count := releases.count - 1;
end;

-- ============================================================================
-- Bank pipeline
-- ============================================================================

-- The record takes the first pixels of the tile after the one the drain is
-- on, since those are the only ones a trailing run can need.
ruleset v : view_t do
  rule "write back"
    pipe[v].count > 0 & pipe[v].entry[0].is_op
  ==>
  var
    e : entry_t;
    b : buffer_t;
  begin
    e := pipe[v].entry[0];
    b := Buffer(e.tile);
    if owner[b] != SPLAT | held[b] != e.tile then
      error "tile buffer used by a unit that does not own it";
    endif;
    if e.op = HEAD_OP then
      first[v][b] := COVERED;
      if e.tile = Next(drain) | FAULT = RECORD_ANY_TILE then
        if lead_used[v] then
          error "first pixels changed after a trailing run used them";
        endif;
        lead[v] := e.tile;
      endif;
    endif;
    Pop(v);
  end;

  rule "deliver mark"
    pipe[v].count > 0 & !pipe[v].entry[0].is_op
  ==>
  begin
    Receive(v, pipe[v].entry[0]);
    Pop(v);
  end;
end;

-- ============================================================================
-- Drain
-- ============================================================================

rule "start drain"
  !draining & forall v : view_t do info[v][drain].complete endforall
==>
var
  b : buffer_t;
begin
  b := Buffer(drain);
  if owner[b] != SPLAT | held[b] != drain then
    error "tile buffer used by a unit that does not own it";
  endif;
  owner[b] := DRAIN;
  extent   := PIXELS;
  for v : view_t do
    if info[v][drain].last then
      extent := info[v][drain].extent;
    endif;
    read[v] := 0;
  endfor;
  emitted  := 0;
  draining := true;
end;

-- The queue of six covered pixels never fills on a tile of three pixels, so
-- a view reads ahead freely.
ruleset v : view_t; covered : boolean do
  rule "read pixel"
    draining & read[v] < extent & (read[v] = FIRST -> covered)
  ==>
  var
    b : buffer_t;
  begin
    b := Buffer(drain);
    if Pending(v, b) then
      error "drain reads a buffer with pending writes";
    endif;
    if read[v] = FIRST then
      if first[v][b] = JUNK then
        error "drain reads a word that was never cleared";
      endif;
      seen[v][FIRST] := first[v][b] = COVERED;
      first[v][b]    := HOLE;
    else
      seen[v][read[v]] := covered;
    endif;
    read[v] := read[v] + 1;

    if FAULT = RELEASE_AT_READ & owner[b] = DRAIN
       & forall w : view_t do read[w] = extent endforall then
      Release(drain);
    endif;
  end;
end;

rule "emit pixel"
  draining & emitted < extent & credit & forall v : view_t do Decided(v) endforall
==>
var
  next_buffer : buffer_t;
  recorded    : boolean;
begin
  next_buffer := Buffer(Next(drain));
  for v : view_t do
    -- The right neighbour of a trailing run comes from the record.
    if Trailing(v) & !info[v][drain].last then
      recorded := !isundefined(lead[v]);
      if recorded != (first[v][next_buffer] = COVERED) then
        error "trailing-run record differs from the next tile";
      endif;
      if recorded then
        if lead[v] != Next(drain) then
          error "trailing-run record differs from the next tile";
        endif;
      endif;
      lead_used[v] := true;
    endif;
    undefine seen[v][emitted];
  endfor;
  emitted := emitted + 1;
  credit  := false;

  -- Tile done and released
  if emitted = extent then
    if FAULT != RELEASE_AT_READ then
      Release(drain);
    endif;
    for v : view_t do
      info[v][drain].complete := false;
      info[v][drain].ready    := false;
      info[v][drain].last     := false;
      undefine info[v][drain].extent;
      read[v] := 0;
      undefine lead[v];
      lead_used[v] := false;
    endfor;
    drain    := Next(drain);
    draining := false;
    undefine extent;
    emitted  := 0;
  endif;
end;

rule "output credit"
  !credit
==>
begin
  credit := true;
end;

-- ============================================================================
-- Coverage
-- ============================================================================

-- Each collision must be reached, or the run fails.
cover "splat issue waits for a release"
  started & !Holds() & exists v : view_t do !zone_done[v] endexists;

cover "the next tile is written while the drain emits"
  draining & exists v : view_t do
    exists i : 0..PIPE_DEPTH-1 do
      i < pipe[v].count & pipe[v].entry[i].is_op & pipe[v].entry[i].tile = Next(drain)
    endexists
  endexists;

cover "trailing run waits for its mark"
  draining & !RunReady() & exists v : view_t do Trailing(v) endexists;

cover "one view waits on a trailing run while the other is covered"
  draining & !RunReady() & exists v : view_t do exists w : view_t do
    Trailing(v) & read[w] > emitted & seen[w][emitted]
  endexists endexists;

cover "trailing run takes the record"
  draining & RunReady() & exists v : view_t do
    Trailing(v) & !info[v][drain].last & !isundefined(lead[v])
  endexists;

cover "line ends in the first pixels of a tile"
  draining & extent = 1;

cover "line ends at the end of a tile"
  draining & exists v : view_t do info[v][drain].last & info[v][drain].extent = PIXELS endexists;
