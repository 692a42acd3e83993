==================================================
salerno-vse tile-buffer protocol models
==================================================

1. Design
=========

The order in which a slice reads and writes its tile buffers is checked by
two Murphi models, run with Rumur. The hand-over model follows the messages
between splat issue, the bank pipelines and the shared drain of the two views
of one slice, from the post-reset clear onward. The pipeline model follows one
bank's read-modify-write pipeline cycle by cycle, with its result history,
forwarding select and slot schedule. Both are built at the smallest size at
which requests collide, and every check has been seen to fail on a copy of
the model with one fault put in.

The models are listed in the following table with their measured size. Each
ran with 4 threads on a machine that ran other jobs, so the times are typical
rather than exact.

================= ============================================ ============ ============ ======
File              Function                                     States       Rules fired  Time
================= ============================================ ============ ============ ======
tile_handover.m   Buffer hand-over, trailing run, reset clear  6,086,766    30,273,850   27 s
bank_pipe.m       Pipeline P0 to P5 with forwarding            15,475,344   72,346,953   96 s
================= ============================================ ============ ============ ======

Both models passed with no error, no deadlock and every cover reached.

2. Hand-over model
==================

2.1 Contents
------------

The model holds both views of one slice. Each view has its splat issue, one
bank pipeline, buffers A and B and its trailing-run record. The pipeline
carries the operations and the marks of the position stream in order, so a
mark that leaves it stands for the write-back of every earlier operation of
that view. Buffer ownership, the release and the hold of positions belong to
the slice, as do the drain and its single output. The drain emits one
position of both views together, because `dr_data` carries both views in one
item, and it releases a buffer once every view has emitted the whole tile.

The messages are listed in the following table. A message that its receiver
does not expect in its present state stops the run.

============ ======================== ==========================================================
Message      From and to              Meaning
============ ======================== ==========================================================
operation    splat issue, pipeline    One read-modify-write on the first or last pixels of a tile
write-back   pipeline, buffer         The word of an operation is written, and the record updated
complete     pipeline, drain          Positions up to 256(*n* + 1) + 31 written back
run ready    pipeline, drain          Positions up to 256(*n* + 1) + 95 written back
line end     pipeline, drain          Last position of the line written back, with its zone
release      drain, splat issue       Tile *n* read, cleared and emitted in every view
credit       output, drain            One drained item may be sent
============ ======================== ==========================================================

Positions are grouped into the three zones of each tile *n* in the following
table. A line can end after any zone. Every position of a zone waits until
the buffer of tile *n* is released for it, which is the hold of section 9.1
of the specification, since tile *n* is the highest tile the zone reaches.

======= ================================ ========================================================
Zone    Positions                        Pixels reached
======= ================================ ========================================================
EDGE    256\ *n* - 32 to 256\ *n* + 31   Last pixels of tile *n* - 1, first 64 pixels of tile *n*
AHEAD   256\ *n* + 32 to 256\ *n* + 95   First 64 pixels of tile *n*
MIDDLE  256\ *n* + 96 to 256\ *n* + 223  Last pixels of tile *n*
======= ================================ ========================================================

A tile is cut down to three pixels in drain order: FIRST (its first 64
pixels) and T0 and T1 (its last pixels). Only FIRST is stored, because the
trailing-run record depends on it. The drain reads T0 and T1 as either
covered or a hole, whatever was written.

2.2 Sizes
---------

The sizes of the hand-over model are given in the following table.

================= ========= ==========================================================
Item              Size      Reason
================= ========= ==========================================================
Views             2         Two views share one drain
Buffers           2         A and B, in each view
Tiles a line      1 to 3    Tile *n* + 2 reuses the buffer of tile *n* within a line
Tile count        modulo 4  Positions are at most two tiles ahead of the drain
Pipeline entries  2 a view  An operation and the mark behind it
Pixels a tile     3         First pixels, and a trailing run two pixels long
Output credits    1         Any back-pressure pattern on `dr_credit`
================= ========= ==========================================================

2.3 Checks
----------

The checks are listed in the following table with the fault of section 2.5
that shows each one failing.

===================================================== ============================================================= =========
Message                                               Failing situation                                             Fault
===================================================== ============================================================= =========
tile buffer used by a unit that does not own it       A write-back to a buffer held by the drain or the clear, or a 1, 2, 5
                                                      drain start on a buffer held for another tile
drain reads a buffer with pending writes              An operation on the drained buffer is still in the pipeline   6
unexpected message                                    A mark out of position order, or a release of a tile that     8
                                                      splat issue does not hold
first pixels changed after a trailing run used them   A write-back to the first 64 pixels of tile *n* + 1 after the 7
                                                      trailing run of tile *n* was emitted
trailing-run record differs from the next tile        The record does not give the covered first pixel of tile      3, 10
                                                      *n* + 1, or gives one when there is none
drain reads a word that was never cleared             A word not cleared since reset reaches the drain              9
deadlock                                              No rule can fire                                              4
===================================================== ============================================================= =========

The covers of the following table must each be reached, or the run fails.
The trailing-run covers fail when the model is cut to one tile a line
(`LINE_TILES` = 1), and `make model-fault` checks the first of them.

============================================================== ==================================================
Cover                                                          Situation
============================================================== ==================================================
splat issue waits for a release                                A position waits for the buffer of tile *n* - 2
the next tile is written while the drain emits                 Splat and drain work on both buffers at once
trailing run waits for its mark                                The drain holds a trailing run
one view waits on a trailing run while the other is covered    The views of one position are decided apart
trailing run takes the record                                  A run is emitted with a right neighbour
line ends in the first pixels of a tile                        A tile of one EDGE or AHEAD zone
line ends at the end of a tile                                 The last tile of a line is whole
============================================================== ==================================================

2.4 Decisions
-------------

The specification leaves the following points open. The model settles them
as stated.

1. The trailing-run record of a view takes the write-backs to the first 64
   pixels of the tile after the one the drain is on (draining or waiting to
   start), and is cleared when the drain moves to the next tile. A
   write-back to the first pixels of the tile the drain is on is not
   recorded. This happens at the start of every line, when the drain has
   finished the last tile of the line before. A record that takes any tile
   fails (fault 3).
2. A tile without a trailing run can finish its drain before its run-ready
   condition is met. The drain then ignores that condition, so that it is
   never taken for a later tile.
3. The complete, run-ready and line-end conditions are judged over both
   views, because the views share one position stream and one drain.
4. Both views take a position together, and the hold stops both. Within the
   position each view issues its own operations in any order.
5. A line end counts as complete and run ready for every tile of the line.
   The drain reads no word past the line end, since no splat writes one.

2.5 Faults
----------

The faults of the following table are set through the constant `FAULT`.
Each must stop on the check named.

===== ================ ============================================================== ===================================================
Fault Name             Change                                                         Stops on
===== ================ ============================================================== ===================================================
1     NO_INTERLOCK     Splat issue ignores the release                                tile buffer used by a unit that does not own it
2     DRAIN_AT_ISSUE   Marks reach the drain when issued, not when written back       tile buffer used by a unit that does not own it
3     RECORD_ANY_TILE  The record takes the first pixels of every tile                trailing-run record differs from the next tile
4     RUN_WAITS_NEXT   A trailing run waits until the next tile is complete           deadlock
5     EARLY_CREDIT     Positions flow during the post-reset clear                     tile buffer used by a unit that does not own it
6     OP_INTERLOCK     Only an operation waits for the release                        drain reads a buffer with pending writes
7     RUN_EARLY        A trailing run waits only until its own tile is complete       first pixels changed after a trailing run used them
8     EXTRA_MARK       A line end in EDGE also sends the complete mark                unexpected message
9     NO_CLEAR         No post-reset clear                                            drain reads a word that was never cleared
10    RELEASE_AT_READ  Release once every view has read the tile, before it is sent   trailing-run record differs from the next tile
===== ================ ============================================================== ===================================================

2.6 Left out
------------

The model leaves out the colour and depth of every pixel and the choice of
fill, and keeps only whether a pixel is covered. A view reads ahead of the
emitted position freely, because its queue of six covered pixels never fills
on a tile of three pixels. Both banks of a view share one pipeline, whose
latency is any number of steps. The two views never drift apart by more than
one zone. Reset is applied only at the start, and a change of SIZE between
frames is not modelled. The interleave mask, `slice_out` and `view_ilv` are
outside the model.

A line that ends in the last 32 positions before a tile boundary holds those
positions for the buffer of the next line's first tile, because that is the
count (*x* + 32) >> 8 gives. The model has no zone for them. Such a hold
waits for tile *n* - 2 of the line, whose complete and run-ready positions
come earlier, so it can delay the line but not deadlock it.

Progress is checked as freedom from deadlock. A liveness property (the drain
keeps finishing tiles) was also run once and passed, but took 174 s, so it is
left out of `make model`. Every rule other than the drain's uses up a bounded
resource (positions wait for buffers, and the pipeline and queues are
bounded), so any run without drain progress ends in a deadlock, which the
model does check.

3. Pipeline model
=================

3.1 Contents
------------

The model holds one bank pipeline with its stage registers P0 to P5, the
result history of entries 1 to 3 (entry 0 is the P5 register), the macro and
a sequential shadow memory. Each clock edge does the work of every stage of
section 10.1 on the values that stage holds. The P0 compare against the
operations in P2 to P5 is registered into P1 as the matched distance, which
stands for the one-hot select. P1 takes Z and K from the P3, P4 or P5
register or history entry 1, for a distance of 2, 3, 4 or 5, else from the
macro. P3 takes the colour from history entry *k* - 2, else from the macro.
A macro read in P0 returns the word as it was before the P5 write of the same
edge. The shadow memory applies each operation at issue, and the operation
carries the result the shadow memory gave it to its write-back.

Issue follows the slot schedule of section 10.2. At each slot the model
chooses the word of each layer (or none), and the order where the rule
leaves it free. Splat issue can stall for any number of cycles before any
operation, which delays the schedule and lets the pipeline run on. The bank
pipeline itself never stalls.

The blend of section 8.2 is scaled to a full value of 3. Division by 255 with
rounding half up becomes Scale(*n*) = (2\ *n* + 3) div 6. Pixel alpha and
constant alpha are both full, so F1 = *w* and F2 = 3 - *w*.

3.2 Sizes
---------

The sizes of the pipeline model are given in the following table. Only one
word carries data. Operations on the other word carry no data, so a forward
taken from one of them reads an undefined value and stops the run.

======================= ========== ==============================================
Item                    Size       Reason
======================= ========== ==============================================
Words                   2          One word followed, one that differs from it
Depth, coverage, colour 0 to 3     Two bits each, clear word C 0, Z 3, K 0
Splat depth             0 to 3     Near, equal and far against every depth
Splat coverage          1 to 2     Partial coverage keeps the old word in play
Splat colour            2 to 3     Two colours, so colour does not track coverage
History entries         4          Entry 0 in P5, entries 1 to 3 after it
======================= ========== ==============================================

3.3 Checks
----------

The checks are listed in the following table with the constant that shows
each one failing.

========================================= ===================================================== ==================
Message                                   Failing situation                                     Shown by
========================================= ===================================================== ==================
write-back differs from sequential result A written word differs from the shadow memory's       FORWARD_MAX = 4
one word issued in consecutive cycles     Two operations on one word one cycle apart            SAME_WORD = true
========================================= ===================================================== ==================

The covers of the following table must each be reached. They are the
forwarding distances 2 to 5 on the followed word, a read and a write of that
word on one edge, and two matches in the compare window at once.

=============================== ===========================================================
Cover                           Situation
=============================== ===========================================================
forward distance 2 to 5         P1 holds the select of that distance on the followed word
read and write on one edge      The followed word is in P0 and in P5 together
two matches in the window       The followed word is in P0, P2 and P4, and P2 must win
=============================== ===========================================================

3.4 Decisions
-------------

The specification leaves the following points open. The model settles them
as stated.

1. History entry 1 holds Z' and K' as well as the colour, because an
   operation five cycles later takes its depth and coverage from it in P1.
   Entries 2 and 3 need only the colour.
2. "The last of the slot before" is the last operation issued in the slot
   before. An empty slot before sets no rule.
3. A lone operation that differs from the last one can take either cycle of
   its slot, and two operations that both differ from it can go in either
   order. The model tries every choice.
4. The macro read data of a forwarded operation is not used.
5. A stall of splat issue delays the rest of the schedule by whole cycles.
   Stalls only add distance between operations on one word.

3.5 Left out
------------

The model leaves out the data of every word but one, the alpha channel and
two of the three colour channels, pixel alpha and constant alpha below full,
full coverage, and splat colours 0 and 1. With colours 2 to 3 and coverage 1
to 3 the run took 310 s (38,844,572 states), and with the full ranges it did
not finish in 5 minutes, so the ranges were cut to those of section 3.2.
Both buffers of a bank appear as one space of two words, and the clear writes
of the drain, which go to the other buffer's macro, are not modelled.

4. Runs
=======

`make model` builds both models with Rumur, compiles them with
`cc -O2 -mcx16 -pthread`, and runs each for at most 300 s with 4 threads. It
fails on any error, deadlock, cover not reached or run that does not finish.
`make model-fault` makes a copy of a model with one constant changed and
expects it to stop on its own message. Everything is written to
`build/murphi`. Neither target runs in CI.

The fault runs are listed in the following table. The state count at which a
fault is found changes from run to run, because the search is spread over
threads.

================================ ================================================= ============ =======
Model and setting                Stopped on                                        States       Time
================================ ================================================= ============ =======
bank_pipe, FORWARD_MAX = 4       write-back differs from sequential result         835,957      3 s
bank_pipe, SAME_WORD = true      one word issued in consecutive cycles             64           0 s
tile_handover, FAULT = 1         tile buffer used by a unit that does not own it   1,963        0 s
tile_handover, FAULT = 2         tile buffer used by a unit that does not own it   428          0 s
tile_handover, FAULT = 3         trailing-run record differs from the next tile    252,665      1 s
tile_handover, FAULT = 4         deadlock                                          1,610,014    7 s
tile_handover, FAULT = 5         tile buffer used by a unit that does not own it   11           0 s
tile_handover, FAULT = 6         drain reads a buffer with pending writes          90,682       0 s
tile_handover, FAULT = 7         first pixels changed after a trailing run used    130,448      0 s
                                 them
tile_handover, FAULT = 8         unexpected message                                1,263        0 s
tile_handover, FAULT = 9         drain reads a word that was never cleared         410          0 s
tile_handover, FAULT = 10        trailing-run record differs from the next tile    533,633      2 s
tile_handover, LINE_TILES = 1    cover "trailing run waits for its mark" not hit   1,756,374    9 s
================================ ================================================= ============ =======

5. Counterexamples as bench cases
=================================

5.1 Found while building the models
-----------------------------------

Three counterexamples came from the models as first written, before the
design of section 2.4 was settled. Each is kept as a fault so that it stays
visible.

**Tiles without operations** (fault 6). With splat issue stalling only an
operation, four one-tile lines whose splats all fall outside the line let
the position stream run four tiles ahead of the drain, and the first
operation of the next line went into buffer A while tile 0 was still being
drained. The hold on the highest reachable tile prevents it. Input:
SIZE.WIDTH = 16, DEPTH.GAIN = 127, ZPLANE = 0x8000 and depth 0 throughout, so
that every view's disparity is saturated and every splat lies outside the
line, for at least four lines while `dr_credit` is withheld. Then a line
whose splats fall inside. Expected: `bc_credit` stops while a position waits
for the release of tile *n* - 2, every narrow line drains in order as
background colour once `dr_credit` returns, and the following line matches
the reference model.

**Run condition after the drain** (decision 2). Tile 0 had no trailing run
and finished its drain before positions reached 256 + 95. Its run-ready
condition, set afterwards, was taken for the tile four counts later, whose
trailing run then went out before its right neighbour was written. Input: a
line of at least six tiles. Tile 0 is covered to its last pixel. Tiles 2 and
4 end in a hole run whose nearest covered pixel to the right is pixel 40 of
the next tile, written only by the position 72 pixels into that tile
(d16 = -511). Expected: each of those runs takes the colour of that pixel
where its depth is greater than the left neighbour's, as in the reference
model.

**Release before the tile is sent** (fault 10). With the buffer released as
soon as every view had read the tile, splats of tile *n* + 2 wrote their
first 64 pixels while the trailing run of tile *n* waited for `dr_credit`.
With one record a view those writes were lost to the trailing run of tile
*n* + 1. Input: a line of at least four tiles. `dr_credit` is withheld once
the drain has read tile *n*. Tile *n* + 1 ends in a hole run whose nearest
covered pixel to the right is pixel 10 of tile *n* + 2. Expected: the first
position of tile *n* + 2 waits until tile *n* has been sent, and the run of
tile *n* + 1 takes the colour of that pixel where its depth is greater than
the left neighbour's.

5.2 Faults
----------

Each remaining fault of sections 2.5 and 3.3 gives the following bench case.

**Cut forwarding window** (FORWARD_MAX = 4). Input, at the `bank_pipe`
ports: an operation on word *w* with depth 1, coverage 1 and colour 3 on a
clear word, an operation on another word one cycle later, three idle cycles,
then an operation on *w* with depth 0, coverage 1 and colour 2, five cycles
after the first. Expected: the second write-back equals both operations
applied in order. The same case must be run for the distances 2, 3, 4
and 6.

**Background on the foreground's word** (SAME_WORD). Input: a line with
d_f = +0.5 pixel (d16 = 8) and d_b = +1.5625 pixel (d16 = 25) at every edge,
so at input 100 the foreground covers pixels 100 and 101 and the background
101 and 102. Expected: the background splat is dropped, the output matches
the reference model and the cycles per pixel are unchanged.

**No interlock** (fault 1). Input: a line of 272 pixels (SIZE.WIDTH = 272)
followed by another, with `dr_credit` withheld from the end of the first
line. Expected: the first position of the second line, whose splats reach
buffer A, waits until tile 0 of the first line is released, and both lines
match the reference model.

**Drain before write-back** (fault 2). Input: SIZE.WIDTH = 200 with d16 = 0,
so the last position writes pixel 199 in the last cycles of the line.
Expected: the drained pixel 199 includes that splat.

**Record of any tile** (fault 3). Input: the first tile of a line is covered
in its first 64 pixels and ends in a hole run (pixels 200 to 255
uncovered), and the line ends 16 pixels into the next tile with those 16
pixels uncovered. Expected: the run takes its left neighbour, not the first
covered pixel of its own tile.

**Trailing run waits for the next tile** (fault 4). Input: views 2\ *i* and
2\ *i* + 1 of one slice on a line of at least three tiles. In view
2\ *i* + 1 tile 0 ends in a hole run whose right neighbour lies in the first
64 pixels of tile 1. In view 2\ *i* tile 0 is covered to its end. Expected:
the run is emitted once positions up to 351 are written back, buffer A is
released after both views have sent tile 0, tile 2 is written after the
release, and the line completes with `bc_credit` returning throughout.

**Credits during the clear** (fault 5). Input: a pixel offered in the first
cycle that `in_ready` is high after a core reset. Expected: no credit
returns before the 128 clear cycles end, and the first tile matches the
reference model.

**Trailing run on tile completion** (fault 7). Input: tile *n* ends in a hole
run, and its nearest covered pixel to the right is pixel 256(*n* + 1) + 40,
written only by position 256(*n* + 1) + 72 (d16 = -511), with a depth
greater than the left neighbour's. Expected: the run takes the colour of
that pixel, so the drain waits for position 256(*n* + 1) + 95.

**Line end in an EDGE zone** (fault 8). Input: SIZE.WIDTH = 528, so the line
ends 16 pixels into tile 2. Expected: tiles 0, 1 and 2 drain once each, tile
2 with 16 pixels, and the next line starts on the next tile count.

**No clear** (fault 9). Input: tile macros that start with random contents,
and a core reset in the middle of a frame. Expected: the first frame after
each reset matches the reference model.
