=======================================
salerno-vse reference model and cases
=======================================

1. Model
========

`model/vse_model.py` computes the active panel pixels of every output frame
from the stimulus words of a bench case. It is written from the
specification alone, in Python 3.11 with the standard library only, and has
no cycle timing. The words are taken in stream order and pass the units in
the order of the design:

* `in_fmt` expands each pixel with its active L1PFCR.PF (section 4.2).
* The layer splitter stores the frame's lines and emits positions and
  configuration items in the order of section 5.3, with the background layer
  of section 6.2.
* The slice attaches its active DEPTH, CACR, BFCR and SIZE copies to each
  position and takes BCCR and ILV for the whole line at its first position.
* At the last position of a line, each of the eight views applies the
  operations of the line one at a time in stream order (sections 7 and 8),
  starting from clear words. No operation reaches a completed tile, so this
  equals the contents each tile has when it is drained.
* The drain gives the output colour and the hole fill of sections 9.2 and
  9.3, and the panel line is the interleave of section 9.4.

Each unit holds its own shadow and active copies of the registers it uses,
and each copy follows section 5.2 where the item reaches that unit. The
output-side registers only set syncs and the underrun colour, which the
testbench checks from the stimulus, so the model does not keep them.

Run as `python3 model/vse_model.py STIM_HEX`, the model prints the expected
words of that stimulus.

1.1 Disturbances
----------------

A reset, an early `in_sof` or a long input stall makes the number of output
frames before the next good one depend on timing. The model leaves out every
frame that such an event cuts and writes a resync word with N = 4 before the
next expected frame. The events and the frames they cut are listed in the
following table.

===================== ====================================== =================================
Event                 Frame left out                         Condition checked by the model
===================== ====================================== =================================
Core reset            The frame open at the splitter input   Earlier frames already waited for
Output-link reset     The frame open at the splitter input   Earlier frames already waited for
Early `in_sof`        The frame it ends                      None
Idle of 1024 cycles   The frame open at the splitter input   None
===================== ====================================== =================================

A case must wait for every expected frame (operation 6) before it resets,
because a reset flushes the output FIFO and would cut a frame still being
shown. The model refuses a case that does not. It also refuses a case where
the first line of the frame after a resync is uniform or equals the first
line of a frame left out, since the testbench finds that frame by its first
line.

2. Case files
=============

`model/cases.py` describes every case as a small generator function with a
fixed seed, writes `stim.hex` and `expect.hex` into `tests/cases/CASE/`, and
checks with the model that each directed case shows what it is meant to
show. The make targets of `model/cases.mk` are listed in the following
table. Generating all sixteen cases takes about 7 s.

============== =================================================================
Target         Action
============== =================================================================
cases          Regenerate every case into tests/cases
cases-check    Run the model checks, regenerate into build/model/cases and fail
               when a committed case file differs or is missing
model-test     Run the hand-computed checks of model/test_vse_model.py
============== =================================================================

2.1 Preamble
------------

Every case begins by writing all registers it relies on, a reload at once,
an idle of 32 cycles, an output-link reset of 4 clocks and an idle of 256
cycles. The output side applies a set at the start of the next frame at the
earliest, which after power-on at the reset timing is 82 lines of 2200
clocks away. After an output-link reset `cfg_dec` resends the set and the
output side applies it at once (section 12.2), so the first frame already
uses the programmed timing.

The short cases use the panel timing of the following table, in
output-link clocks and lines. A line of width *W* lasts *W*/2 + 44 clocks.

=============== ======= ========== ====== =========
Direction       Sync    Back porch Active Front
=============== ======= ========== ====== =========
Horizontal      8       16         *W*/2  20
Vertical        1       1          *H*    1
=============== ======= ========== ====== =========

The workload's 3840-wide frames use 44, 148, 1920 and 88 clocks (2200 a
line, 8800 core cycles) and 1, 1, 2 and 1 lines. Its narrower frames and the
bad_blanking case use a sync of 4 clocks and a back porch of 8, with a
front porch that completes the horizontal blanking of section 3.1, and 1,
1, 4 and 1 lines. The backpressure case uses a back porch of 24 clocks and a
front porch of 300. The protocol case changes the timing
between frames (section 3.12).

3. Cases
========

The cases are listed in the following table. The frames are given as the
number expected plus the number left out, and the input pixels include those
that the splitter drops.

============= =========== ======= ====== ==================================================
Case          Size        Frames  Pixels Shows (sections)
============= =========== ======= ====== ==================================================
workload      3840 x 2,   8       29360  Lines in slots of the panel line period, input
              514 x 4,                   rate, line-start wait (4.1, 9.1)
              544 x 4,
              692 x 4
formats       512 x 4     2       4096   Every PF, reloads between lines and mid-line (4.2)
reload        512 x 3     3       4608   Reloads at once and in blanking in flight (5.2)
saturation    768 x 2     2       3072   d16 at and beyond +-511, 17-bit t (7.1)
width         1000 x 2    2 + 1   6000   Partial tile, flush, early in_sof (5.3)
edges         1024 x 2    3       6144   Background drop, hole fill into next tile (7.2, 9.3)
forward       512 x 3     1       1536   Same-pixel distances 2 to 6, blend order (8.2, 10.3)
backpressure  512 x 3     2       3072   Output FIFO full, back-pressure to in_ready (11)
core_reset    512 x 2     2 + 2   4096   Core reset mid-line and a 2-cycle pulse (12.2)
olink_reset   512 x 3,    2 + 1   4224   Output-link reset mid-frame, set taken at the
              384 x 3                    start hold (12.2)
late          512 x 3     2 + 1   4608   Input stall of 4000 cycles, fast output link (11.2)
protocol      16 x 24 to  6       7104   Protocol counterexamples, lead record, size and
              1552 x 2                   timing changes at the start hold (9, 11.2)
reset_pulse   64 x 3      5 + 1   1152   Core reset of 2 cycles, credits in use (6.4, 12.2)
reload_cancel 40 x 3      3       360    Reload at once cancels an armed reload (5.2)
marker_reset  48 x 2      3 + 1   296    Core reset behind a reload marker, output-side
                                         set kept or taken (5.2, 12.2)
bad_blanking  514 x 4     2       4112   Horizontal blanking short of the line-start wait,
                                         not a run of the bench (9.1)
============= =========== ======= ====== ==================================================

3.1 workload
------------

Every line is offered from a slot operation at the panel's line period, and
the blank lines of each frame lie between its last slot and the next
frame's first, so the input follows the panel as it would in continuous
operation. The bench measures `cycles_per_pixel` on this run.

The first two frames are 3840 x 2 (fifteen tiles a line) with a sky
gradient, hills, buildings, trees at five depths, a translucent panel (alpha
96) and near objects. GAIN 4 and ZPLANE 0x6000 give view 7 disparities from
-318 to +317 sixteenths (about 20 pixels either way) in these frames, which
the case checks. A width of 3840 fills its last tile, so its lines do not
wait at the line start.

Two frames of 514 x 4, two of 544 x 4 and two of 692 x 4 follow, each width
set up afresh with the preamble of section 2.1 once the frames before have
been shown. These widths end in a tile of 2, 32 and 180 pixels, so the
first position of each line waits for the drain of the line before
(specification, section 9.1). Their horizontal blanking is the least that
the specification gives for the wait, 109, 94 and 20 clocks, so the lines
keep their slots only if the wait is no longer than stated. The scenes are
those of the other short cases, with GAIN 10.

3.2 formats
-----------

The eight lines of two frames use PF 0 to 7 in turn, each written with
L1PFCR and a reload at once between lines. The last line of the first frame
switches from PF 3 to PF 4 after pixel 199. Unused bits of `in_data[31:0]`
carry random values, so a field taken from the wrong bits shows.

3.3 reload
----------

Three frames of 512 x 3 with a translucent far side and depth steps on both
sides of the edge thresholds. The writes and the points where they take
effect are listed in the following table.

============================== ============================== ==============================================
Written                        Registers                      Takes effect
============================== ============================== ==============================================
Frame 0, line 1, pixel 200     DEPTH, L1CACR, reload at once  Slices from position 200 of line 0
Frame 0, line 2, pixel 300     L1PFCR, BCCR, L2BFCR, L2CACR,  Frame 1 in every unit. The output side
                               EDGE, ILV, SSCR to TWCR, GCR,  switches at the end of line AAH of frame 0
                               reload in blanking
After frame 0                  L1BFCR, DEPTH                  Frame 1, written after the marker
Frame 1, line 0, pixel 100     L1CACR                         Frame 1, reaches the slices before its first
                                                              position
Frame 1, line 2, pixel 50      BCCR, reload at once           Drain of line 2 of frame 1
After frame 1                  L1PFCR, DEPTH, EDGE, reload    Frame 2
                               in blanking
============================== ============================== ==============================================

Every write to a core register here changes the expected output, and
removing any one of them from the stimulus changes at least 38 pixels. The
panel timing of frames 1 and 2 keeps the active area and changes the sync
width, the back porch and the polarities of horizontal sync and data enable.

3.4 saturation
--------------

The first frame holds sixteen regions of 48 pixels whose t gives d16 of
exactly +-511 and +-510 in view 7 (GAIN 8, t = +-2336 and 2332, -2331) and
raw values well beyond (t = +-3000). The second frame, reloaded in blanking
to GAIN -128 and ZPLANE 0xFFFF, uses depths 0 to 0xFFFF, and a reload at
once in line 1 sets ZPLANE to 0, so t reaches both 65535 and -65535.

3.5 width
---------

Width 1000 ends the line in a tile of 232 pixels, with near objects at both
ends of the line. The first frame is complete and ends with the last-line
flush. A line without `in_sof` follows and is dropped. The next frame stops
after one line, when an early `in_sof` ends it, and is left out. The third
frame is expected after a resync.

3.6 edges
---------

All views use GAIN 1, ZPLANE 0x8000 and THRESH 0. Line 0 of the first frame
is a sawtooth of depths ZPLANE + 2048 to ZPLANE + 2303 with period 256 over
a flat far line 1 at ZPLANE + 6500. Every pixel but the four peaks is a near
edge, and in view 3 (k = -1) the foreground lands at +0.5 pixel and the
background at +1.5625, so all 1020 background splats of view 3 are dropped
(section 7.2). The other views keep theirs.

The second frame repeats one line with two objects on a background at
t = 2320:

* Object B spans 500 to 779 at t = 11690. In view 0 its foreground lands at
  -20 pixels and the background at -4, so pixels 760 to 774 are holes that
  take R, the background at 775 in the next tile, across the boundary at 768.
  In view 7 the signs change (+19.94 and +3.94), and the holes 505 to 518
  across pixel 512 take L once R in the next tile is known.
* Object C spans 120 to 258 at t = 2320 on a local background at t = 40.
  View 0 has holes at pixels 255 and 256 while view 1, in the same slice, is
  covered there.

The third frame puts runs of 62 holes at the start of tiles 1, 2 and 3 in
view 7 (pixels 256 to 317, 512 to 573 and 768 to 829). The panel is already
waiting at the start hold when the frame arrives, and the input is paced at
the panel's line rate, so the first drained pixel of each tile comes late
against the start level (specification, section 11.2).

Negative disparities also leave holes at the end of each line, which have
no R. With d16 limited to +-511 the widest run of holes is 62 pixels, so a
covered pixel beyond the first 64 pixels of the next tile cannot be the
nearest one to the right, and no case goes beyond that limit.

3.7 forward
-----------

Section 4 describes the directed part. Lines 1 and 2 hold random depths
within +-60 of ZPLANE with a jump of 420 at one pixel in seven, which gives
background layers too. Over all views they produce the same-pixel distances
of the following table, counted with the schedule of section 4.

============ ====== ====== ====== ====== ======
Distance     2      3      4      5      6
============ ====== ====== ====== ====== ======
Operations   2491   4037   1249   334    739
============ ====== ====== ====== ====== ======

Line 0 also shows the blend order of specification section 8.2. Positions
201 and 470 have t = 128 and alpha 128 and 64, and their neighbours up to
seven pixels away are opaque at t = 0. With GAIN -32, t = 128 gives d16 =
-16(2v - 7) exactly in view v, so the translucent splat covers the
neighbour's pixel fully in every view. In views 0 to 3 it comes first and
the neighbour is hidden, in views 4 to 7 it comes second and the neighbour
shows through. The two positions are chosen so that the panel takes
subpixels of both kinds of view at these pixels.

3.8 backpressure
----------------

Two frames of 512 x 3 are offered at one word a cycle against a panel line
of 588 clocks with 256 active, and all three sync polarities are set active
high. The FIFO fills during each horizontal blanking and holds back the
drain, the slices and `in_ready`. The output is compared without a resync.

3.9 core_reset
--------------

A frame of near content is compared and waited for. The next frame, also
near, gets a core reset of 24 cycles before pixel 200 of line 1, and the
rest of that line is offered in the first cycle after it and dropped. After
the registers are written again, a third near frame gets a core reset of 2
cycles before pixel 300 of line 1, and the configuration words follow after
three idle cycles. The first of them, SSCR, is taken at the sixth edge after
the reset starts, where `in_ready` falls, and is lost with the stream. The
output side therefore goes on with the reset SSCR, and BPCR waits until the
input logic leaves reset. A frame of far content then follows and must
match exactly, which it does only if the tile buffers were cleared. ILV is
not written after either core reset, so the last frame is interleaved with
its reset value and shows a slice copy that kept the value from before the
reset.

3.10 olink_reset
----------------

The panel timing has two lines of vertical sync and two of back porch and a
back porch of 24 clocks. The first frame is compared and waited for. An
output-link reset of 8 clocks comes before pixel 100 of line 2 of the second
frame, which is left out. After that frame, a wait of five panel lines lets
the generator reach its start hold. All registers are then written for a
frame of 384 x 3 with the short timing, whose back porches are shorter in
both directions, and the third frame follows at that size. It is expected
after a resync, and it matches only if the set is taken at the start hold
and the counters are loaded from it (design review, item C1).

3.11 late
---------

The output-link period is set to 3495 ps at the start, 286 ppm short of four
core periods. Lines are paced at 1200 cycles, the panel line, and each frame
is followed by three empty line operations for the vertical blanking. The
second frame stalls for 4000 cycles before pixel 200 of line 1 and is left
out. The third frame is expected after a resync.

3.12 protocol
-------------

Six frames of different sizes turn the counterexamples of the tile-buffer
protocol models into top-level stimulus. THRESH is 0xFFFF except in frame 1,
so most positions have no background layer. At GAIN 127 a t of 1031 or more
in either sign saturates d16 in every view, and the case uses t = +-1100 for
that. The frames are listed in the following table, where a short timing is
that of section 2.1.

===== ======== ================================= ===== ==================================================
Frame Size     Timing                            GAIN  Shows
===== ======== ================================= ===== ==================================================
0     272 x 3  Short                             127   Every splat at d16 = +-511. In views 4 to 7 tile 0
                                                       ends in a run from pixel 241 and tile 1 is bare,
                                                       so the run takes L and not a pixel of its own tile
1     272 x 3  Front porch 400, every polarity   20    The second line waits for the buffer of tile 0 of
               active high                             the first while the FIFO is full
2     528 x 3  Short, VSPOL and DEPOL high       -16   Lines that end 16 pixels into tile 2. A step at
                                                       pixel 255 (t = -240) leaves pixels 255 and 256
                                                       bare in view 5 while view 4 is covered. A near
                                                       end (t = 8192) leaves pixels 497 to 527 bare in
                                                       views 4 to 7, with L nearer than the first pixel
                                                       of tile 1
3     200 x 2  Short, vertical front porch 2     0     Pixel 199 from the last position of the line.
                                                       Pixels 20 to 79 have alpha 100, and L1CACR is set
                                                       to 100 with a reload at once before pixel 100 of
                                                       line 1
4     1552 x 2 Short                             127   Runs from pixel 21 before the end of tiles 2 and
                                                       4 to pixel 39 of the next tile, in views 4 to 7,
                                                       and a run across pixel 1024 in views 0 to 3 whose
                                                       R is written before tile 3 completes
5     16 x 24  Front porch 100, HSPOL high       127   Lines 0 to 22 with every splat outside the line,
                                                       then line 23 at t = 0
===== ======== ================================= ===== ==================================================

Frame 4 has seven tiles a line, so its runs fall in tiles of both buffers.
Positions up to 9 past the boundary are far and land 32 pixels to the left,
positions 10 to 71 past it are near and land 32 pixels to the right, and the
position 72 past it is farther than the left neighbour of the run. It lands
on pixel 40 of the next tile, which no other position writes, so every run
takes that pixel's colour.

In views 0 to 3 the directions change, near positions landing 32 pixels to
the left and far ones to the right. Positions 950 to 1012 are near and the
rest of the line is far, which leaves pixels 982 to 1043 bare. Pixel 1044,
in the first 64 of tile 4, is written only by position 1013, before tile 3
completes at position 1055, and it is farther than L, so the run takes it.
Positions after 1055 write nothing below pixel 1087, which has another
colour, so a lead record cleared at the start of tile 3's drain and not at
the release of tile 2 would fill the run wrongly (design review, item C5).

Tile 1 of frame 2 is odd in lines 0 and 2, and
since tile 2 has no covered pixel its run must take L even though tile 1
itself has a covered pixel in its first 64.

In frame 3 the alpha product of the foreground meets both cases, an alpha
below 128 with CONSTA 255 and CONSTA below 128 with alpha 255. With GAIN 0
every view lands on its own pixel over the BCCR colour. The case checks with
the model that forcing bit 7 of either operand changes a subpixel of view 4
or 5.

The narrow frame comes last. Its panel line of 16 pixels is shorter than the
start level of the FIFO, so every line after the first waits for the rest of
the line, and its last line can be sent only if that rule holds. The FIFO
holds eight of these lines and the buffers of a view two more, while the
panel takes one line every 132 clocks, so the later saturated lines wait for
a buffer release with the FIFO full, as with `dr_credit` withheld.

The output-side set of each next frame (SSCR to TWCR and GCR) is written with
a reload in blanking once the frame before has been shown on the panel. A
wait for that frame and two line operations spanning its last front porch
come first, so that the set reaches the output side after line AAH and is
taken at the start hold of the next frame (design review, item C1). Line
operations pace the wait, since an idle of that length would cut a frame in
the model (section 1.1). All registers are then written again with the new
SIZE and a reload at once, which leaves the output-side set unchanged. The
timing thus changes five times and the polarity four times, each time at the
start hold.

3.13 reset_pulse
----------------

Three frames of 64 x 3 are offered at one word a cycle and waited for. The
fourth frame gets a core reset of 2 cycles before pixel 32 of line 2, while
broadcast items and drained pixels of line 1 are in flight, and is left out.
The rest of its line is offered after the reset and dropped. All registers
are then written again with a reload at once, and the last two frames are
expected after a resync. They are compared with the model, so a credit count
that the pulse leaves wrong shows even with the design's assertions off.

3.14 reload_cancel
------------------

The first frame of 40 x 3 is shown with GAIN 127 (DEPTH 0x007F_8000). Before
each of the other two frames a reload in blanking is armed and followed at
once by a reload at once, SRCR = 1 before frame 1 and SRCR = 3 before frame
2. DEPTH, BCCR and L1CACR are then written with no marker behind them, GAIN
-128 before frame 1 and GAIN 40 before frame 2. The reload at once cancels
the armed one, so frame 1 uses the registers of frame 0, and frame 2 uses
the writes made before frame 1. `model/cases.py` checks that each of the
three writes, loaded at the next frame start, would change line 0 of that
frame. Each of them changes at least 119 of the 120 pixels of a frame.

3.15 marker_reset
-----------------

The first frame of 48 x 2 is shown with the short timing and waited for.
SSCR to TWCR, GCR and BCCR are then written for a timing with a sync width
of 12 clocks, a back porch of 12 and HSPOL and DEPOL high, and the first 8
pixels of frame 1 follow. The reload at once comes next, and `core_rst_n`
falls after an idle of 4 cycles, 4.5 cycles after the marker is taken. The
pixels ahead of the marker make the reset cut a frame, so the frames shown
during the reset are passed over by the resync. The reset lasts 2720 cycles,
two frames of the short timing. All registers are then written again with
the new timing and a reload at once, and two frames follow.

The output side may keep the set of frame 0 or take the marker's set, and
the testbench follows both. The reset values of the output-side registers
(sync width 44, 2200 clocks by 2250 lines) match neither, so a design that
sends them fails the timing checks of the testbench.

3.16 bad_blanking
-----------------

Two frames of 514 x 4 as in the workload, with a horizontal blanking of 70
clocks (280 cycles) instead of 109. Each line start then costs about 130
cycles that the blanking does not cover, so the input falls further behind
the panel at every line and in the second frame. The case is not a run of
the bench. `make rate-bad` runs it through sign-off and passes only when
the goal on the input rate refuses it (salerno-vse testbench, section 2.2).

4. Forwarding distances
=======================

A slot is the two cycles of one position. The distance between two
operations on one pixel is counted with the following schedule for each
bank: the foreground operation goes in the first cycle and the background
operation in the second, except that when the first would hit the word of
the last operation of the bank in the slot before, the pair is swapped or a
lone operation goes in the second cycle.

The directed part of the forward case is four chains in line 0, starting at
positions 40, 101, 300 and 420, on both banks. With GAIN -32, view 7 has
d16 = floor(-7t/8), and each chain position gets the depth that lands it
exactly on pixel P = x0 + 5 with f = 0, so it issues one operation with full
coverage. The other positions keep t = 0 and land on their own pixel. The
chain positions are nearer one after the other, so every operation takes the
near branch and its colour depends on the forwarded one. The chain is listed
in the following table, with cycles counted from the slot of x0.

=========== ======= ====== ================================== ======== ========
Position    t       d16    Cycle in slot                      Cycle    Distance
=========== ======= ====== ================================== ======== ========
x0          -92     80     First                              0
x0 + 1      -74     64     Second, P was last in the slot      3        3
x0 + 2      -55     48     Second, P was last in the slot      5        2
x0 + 5      0       0      First, no operation on this bank    10       5
x0 + 7      36      -32    First, no operation on this bank    14       4
x0 + 10     91      -80    First, x0 + 9 was last in the slot  20       6
=========== ======= ====== ================================== ======== ========

5. Checks
=========

`model/test_vse_model.py` runs as a script and under pytest. It checks
div255 against n/255 rounded half up for every n from 0 to 65025, the
disparity with its rounding and clamp, the splat coverages, each format
expansion, the blend factor codes, a near and a far blend, the output
colour, hole fill including an equal depth, R at pixels 63 and 64 of the
next tile and a line without cover, the interleave mask, the background
drop rule, the reload points through the splitter, a frame against a direct
computation, a change of SIZE between frames, an early `in_sof` with its
resync, and a reload at once that cancels an armed reload in blanking.
Broken copies of the model (div255, the depth compare, the drop rule, a blend
code, the disparity rounding, the hole-fill compare, the 64-pixel limit, the
SIZE taken at the frame start and a reload at once that leaves the armed
reload in place) each fail it.

`model/cases.py` fails when the workload disparities leave +-300 to +-340 in
view 7, when the saturation depths miss d16 of +-510 and +-511 or raw values
beyond, when the edges case loses its dropped splats or hole runs, and when
the forward case lacks a distance from 2 to 6 or a translucent splat of
line 0 that is not the only other writer of its neighbour's pixel, comes in
the wrong order or leaves the panel without both orders. It fails the
protocol case when a frame has another width, when a hole run of section
3.12 moves or takes the other neighbour, when pixel 40 past a boundary of
frame 4 or pixel 1044 has another writer, when a late write below pixel 1088
shows the colour of pixel 1044, when the runs of frame 4 or tile 1 of frame 2
miss an odd tile, when bit 7 of an alpha operand does not show in views 4
and 5, and when a narrow line other than the last issues an operation. It
fails the reload_cancel case when a write behind a reload at once, loaded at
the next frame start, would leave line 0 of that frame unchanged. Each of
these was seen to fail on a changed case, except the check on the late
write.

6. Decisions
============

The model had to choose where the specification leaves a reading open. The
choices are listed below.

1. The output side of `layer_split` takes a reload in blanking when it emits
   the first position of the frame, like `slice_in`, so a write that arrives
   during input line 0 of the new frame is part of it. `in_fmt` takes its
   reload at the `in_sof` pixel. No case writes EDGE or SIZE in that window.
2. A reload at once cancels a reload in blanking that is still armed in the
   same unit, since its shadow values are already active. A write to SRCR
   with neither bit leaves an armed reload armed, and one with both bits
   acts as a reload at once. The reload_cancel case depends on the first and
   the last of these.
3. SIZE is written only before the first frame or between frames, followed
   by a reload at once. The model refuses a reload in blanking that changes
   SIZE.WIDTH and a slice SIZE.WIDTH that differs from the line of the
   splitter.
4. A core reset returns every register copy in the core to its reset value
   and cancels armed reloads, so the cases write all registers again after
   it. The output side keeps its programmed set through a core reset.
5. The frame open at the splitter input when an output-link reset or a stall
   occurs is left out, whether or not its first pixel has been drained. An
   idle inside a frame counts as a stall from 1024 cycles on.
6. The count F of a wait operation counts compared frames from the start of
   the case.
7. The forwarding schedule of section 4 puts the foreground first and reads
   "the last of the slot before" as the latest operation of that bank in the
   previous slot. The schedule only counts distances and never changes the
   expected output.
8. Every case starts with an output-link reset after its configuration, so
   that the programmed timing applies from the first frame (section 2.1).
9. The late case uses 3495 ps. A period of 3496 x (1 - 1e-4) ps rounds to
   3496 ps, which is not fast at all, so the period is rounded down to the
   next whole picosecond.
10. Lines before the first `in_sof` after a reset are dropped, and the model
    refuses a line that is not exactly SIZE.WIDTH pixels long or whose last
    pixel lacks `in_eol`.
