-- ============================================================================
-- bank_pipe.m : one bank's read-modify-write pipeline, cycle by cycle
-- ============================================================================

-- ============================================================================
-- Configuration
-- ============================================================================

const
  WORDS       : 2;      -- tile words of the bank
  TRACKED     : 0;      -- the word whose data is followed
  FULL        : 3;      -- largest depth, coverage and colour value
  SPLAT_W_MAX : 2;      -- largest splat coverage
  SPLAT_S_MIN : 2;      -- smallest splat colour
  FORWARD_MAX : 5;      -- largest forwarded issue distance, 4 cuts the window
  SAME_WORD   : false;  -- both layers of a slot may hit one word

-- ============================================================================
-- Types
-- ============================================================================

type
  word_t     : 0..WORDS-1;
  value_t    : 0..FULL;
  cover_t    : 1..FULL;
  number_t   : 0..2*FULL*FULL;
  distance_t : 0..5;        -- one-hot select as the matched distance

  tile_word : record
    c : value_t;
    z : value_t;
    k : value_t;
  end;

  -- Fields are undefined in every stage that no longer needs them.
  stage_reg : record
    addr   : word_t;
    zs     : value_t;
    w      : cover_t;
    s      : value_t;
    sel    : distance_t;
    old    : tile_word;
    near   : boolean;
    g1     : value_t;
    g2     : value_t;
    sum    : number_t;
    result : tile_word;
    expect : tile_word;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  stage    : array [0..5] of stage_reg;
  history  : array [1..3] of tile_word;
  ram      : array [word_t] of tile_word;
  shadow   : tile_word;
  slot     : array [0..1] of word_t;
  slot_pos : 0..2;
  last     : word_t;
  previous : word_t;

-- ============================================================================
-- Arithmetic
-- ============================================================================

function Scale(n : number_t) : number_t;
begin
  return (2 * n + FULL) / (2 * FULL);
end;

function Clamp(n : number_t) : value_t;
begin
  if n > FULL then
    return FULL;
  endif;
  return n;
end;

-- Sequential result of one operation, as the shadow memory applies it.
function Blend(old : tile_word; zs : value_t; w : cover_t; s : value_t) : tile_word;
var
  near   : boolean;
  g1     : number_t;
  g2     : number_t;
  result : tile_word;
begin
  near := zs < old.z;
  if near then
    g1       := w;
    g2       := FULL - w;
    result.z := zs;
  else
    g1       := Scale(w * (FULL - old.k));
    g2       := FULL;
    result.z := old.z;
  endif;
  result.k := old.k + Scale(w * (FULL - old.k));
  result.c := Clamp(Scale(g1 * s + g2 * old.c));
  return result;
end;

-- ============================================================================
-- One clock edge
-- ============================================================================

-- Operations on other words carry no data, so a forward taken from one of
-- them reads an undefined value and stops the check.
procedure Clock(issue : boolean; addr : word_t; zs : value_t; w : cover_t; s : value_t);
var
  next        : array [0..5] of stage_reg;
  recent      : array [1..3] of tile_word;
  z           : value_t;
  k           : value_t;
  c           : value_t;
  keep_colour : boolean;
  keep_depth  : boolean;
begin
  undefine next;
  undefine recent;

  -- P5 check against the sequential result
  if !isundefined(stage[5].expect.c) then
    if stage[5].result != stage[5].expect then
      error "write-back differs from sequential result";
    endif;
  endif;

  -- P0 compare, most recent match first
  if !isundefined(stage[0].addr) then
    next[1]     := stage[0];
    next[1].sel := 0;
    for d : 2..5 do
      if next[1].sel = 0 & d <= FORWARD_MAX & !isundefined(stage[d].addr) then
        if stage[d].addr = stage[0].addr then
          next[1].sel := d;
        endif;
      endif;
    endfor;

    -- The read shares this edge with the P5 write and returns the old word.
    if next[1].sel = 0 then
      next[1].old := ram[stage[0].addr];
    endif;
  endif;

  -- P1 depth and coverage select, depth compare
  if !isundefined(stage[1].addr) then
    next[2] := stage[1];
    if !isundefined(stage[1].zs) then
      switch stage[1].sel
      case 0: z := stage[1].old.z;    k := stage[1].old.k;
      case 2: z := stage[3].result.z; k := stage[3].result.k;
      case 3: z := stage[4].result.z; k := stage[4].result.k;
      case 4: z := stage[5].result.z; k := stage[5].result.k;
      case 5: z := history[1].z;      k := history[1].k;
      endswitch;
      next[2].old.z := z;
      next[2].old.k := k;
      next[2].near  := stage[1].zs < z;
    endif;
  endif;

  -- P2 coverage increment, factor and depth select
  if !isundefined(stage[2].addr) then
    next[3] := stage[2];
    if !isundefined(stage[2].zs) then
      if stage[2].near then
        next[3].g1       := stage[2].w;
        next[3].g2       := FULL - stage[2].w;
        next[3].result.z := stage[2].zs;
      else
        next[3].g1       := Scale(stage[2].w * (FULL - stage[2].old.k));
        next[3].g2       := FULL;
        next[3].result.z := stage[2].old.z;
      endif;
      next[3].result.k := stage[2].old.k + Scale(stage[2].w * (FULL - stage[2].old.k));
    endif;
    undefine next[3].zs;
    undefine next[3].w;
    undefine next[3].near;
    undefine next[3].old.z;
    undefine next[3].old.k;
  endif;

  -- P3 colour operand from the result history
  if !isundefined(stage[3].addr) then
    next[4] := stage[3];
    if !isundefined(stage[3].s) then
      switch stage[3].sel
      case 0: c := stage[3].old.c;
      case 2: c := stage[5].result.c;
      case 3: c := history[1].c;
      case 4: c := history[2].c;
      case 5: c := history[3].c;
      endswitch;
      next[4].sum := stage[3].g1 * stage[3].s + stage[3].g2 * c;
    endif;
    undefine next[4].s;
    undefine next[4].sel;
    undefine next[4].old;
    undefine next[4].g1;
    undefine next[4].g2;
  endif;

  -- P4 scale, round and clamp
  if !isundefined(stage[4].addr) then
    next[5] := stage[4];
    if !isundefined(stage[4].sum) then
      next[5].result.c := Clamp(Scale(stage[4].sum));
    endif;
    undefine next[5].sum;
  endif;

  -- P5 write and history shift
  if !isundefined(stage[5].addr) then
    ram[stage[5].addr] := stage[5].result;
    recent[1]          := stage[5].result;
  endif;
  recent[2] := history[1];
  recent[3] := history[2];

  -- Drop history entries that no operation in P1 to P3 will read.
  for j : 1..3 do
    keep_colour := false;
    keep_depth  := false;
    for i : 1..3 do
      if !isundefined(next[i].sel) then
        if next[i].sel + i = j + 5 then
          keep_colour := true;
          keep_depth  := keep_depth | i = 1;
        endif;
      endif;
    endfor;
    if !keep_colour then
      undefine recent[j];
    elsif !keep_depth then
      undefine recent[j].z;
      undefine recent[j].k;
    endif;
  endfor;

  -- Issue into P0
  if issue then
    if !isundefined(previous) then
      if previous = addr then
        error "one word issued in consecutive cycles";
      endif;
    endif;
    next[0].addr := addr;
    if addr = TRACKED then
      shadow         := Blend(shadow, zs, w, s);
      next[0].zs     := zs;
      next[0].w      := w;
      next[0].s      := s;
      next[0].expect := shadow;
    endif;
    previous := addr;
  else
    undefine previous;
  endif;

  stage   := next;
  history := recent;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate "clear"
begin
  undefine stage;
  undefine history;
  undefine ram;
  ram[TRACKED].c := 0;
  ram[TRACKED].z := FULL;
  ram[TRACKED].k := 0;
  shadow         := ram[TRACKED];
  undefine slot;
  slot_pos := 2;
  undefine last;
  undefine previous;
end;

-- ============================================================================
-- Slot schedule
-- ============================================================================

-- A choice of WORDS stands for no operation of that layer.
ruleset fg : 0..WORDS; bg : 0..WORDS; swap : boolean do
  rule "plan slot"
    slot_pos = 2 & (fg = WORDS | bg = WORDS | fg != bg | SAME_WORD)
  ==>
  var
    first  : 0..WORDS;
    second : 0..WORDS;
  begin
    if fg != WORDS & bg != WORDS then
      first  := fg;
      second := bg;
      if swap then
        first  := bg;
        second := fg;
      endif;
    else
      first  := fg;
      second := WORDS;
      if fg = WORDS then
        first := bg;
      endif;

      -- A lone operation may take either cycle.
      if swap then
        second := first;
        first  := WORDS;
      endif;
    endif;

    -- The first operation of a slot must differ from the last of the slot before.
    if !isundefined(last) & first != WORDS then
      if first = last then
        first  := second;
        second := last;
      endif;
    endif;

    undefine slot;
    if first != WORDS then
      slot[0] := first;
    endif;
    if second != WORDS then
      slot[1] := second;
    endif;

    undefine last;
    if second != WORDS then
      last := second;
    elsif first != WORDS then
      last := first;
    endif;
    slot_pos := 0;
  end;
end;

-- ============================================================================
-- Clock
-- ============================================================================

ruleset zs : value_t; w : 1..SPLAT_W_MAX; s : SPLAT_S_MIN..FULL do
  rule "issue tracked word"
    slot_pos < 2 & !isundefined(slot[slot_pos]) & slot[slot_pos] = TRACKED
  ==>
  begin
    Clock(true, TRACKED, zs, w, s);
    slot_pos := slot_pos + 1;
  end;
end;

rule "issue other word"
  slot_pos < 2 & !isundefined(slot[slot_pos]) & slot[slot_pos] != TRACKED
==>
begin
  Clock(true, slot[slot_pos], 0, 1, 0);
  slot_pos := slot_pos + 1;
end;

rule "empty cycle"
  slot_pos < 2 & isundefined(slot[slot_pos])
==>
begin
  Clock(false, 0, 0, 1, 0);
  slot_pos := slot_pos + 1;
end;

-- Splat issue holds the slot while a tile buffer is not released.
rule "stall"
  slot_pos < 2
==>
begin
  Clock(false, 0, 0, 1, 0);
end;

-- ============================================================================
-- Coverage
-- ============================================================================

-- Every forwarding distance and both hazards must be reached, or the run fails.
cover "forward distance 2"
  !isundefined(stage[1].addr) & stage[1].addr = TRACKED & stage[1].sel = 2;

cover "forward distance 3"
  !isundefined(stage[1].addr) & stage[1].addr = TRACKED & stage[1].sel = 3;

cover "forward distance 4"
  !isundefined(stage[1].addr) & stage[1].addr = TRACKED & stage[1].sel = 4;

cover "forward distance 5"
  !isundefined(stage[1].addr) & stage[1].addr = TRACKED & stage[1].sel = 5;

cover "read and write on one edge"
  !isundefined(stage[0].addr) & stage[0].addr = TRACKED &
  !isundefined(stage[5].addr) & stage[5].addr = TRACKED;

cover "two matches in the window"
  !isundefined(stage[0].addr) & stage[0].addr = TRACKED &
  !isundefined(stage[2].addr) & stage[2].addr = TRACKED &
  !isundefined(stage[4].addr) & stage[4].addr = TRACKED;
