=========================
salerno-vse testbench
=========================

1. Design
=========

The testbench `salerno_vse_tb` instantiates `salerno_vse` once, as `dut`, drives
its input link from a stimulus file and checks its output link against the
reference model's expected output. It treats the design as a black box and
sees only its ports. Each run executes one case folder, or a few in turn. The
bench consists of the modules of the following table.

================ =====================================================================
Module           Function
================ =====================================================================
salerno_vse_tb   Clocks, resets, stimulus execution, input rate, watchdog, result and figures
tb_input_check   Input-link reset rules and accepted words
tb_olink_check   Configuration monitor, output timing, pixel comparison and resync
================ =====================================================================

The scan inputs are held at zero throughout. Every input is driven and every
output is sampled at the falling edge of its clock. The registered outputs are
stable there, so no result depends on the order of events at a rising edge.

2. Runs
=======

2.1 Plusargs
------------

A run is selected and set up by the plusargs of the following table.

============= ============= ===========================================================
Plusarg       Default       Meaning
============= ============= ===========================================================
+test=NAMES   none          Case folders to run in turn, separated by commas (required)
+cases=DIR    tests/cases   Folder that holds the case folders
+period_ns=P  0.874         Core clock period in ns
============= ============= ===========================================================

The bench reads `DIR/NAME/stim.hex` and `DIR/NAME/expect.hex` with
`$readmemh`, into arrays of 32,768 words each. A run holds at most eight
cases, and the expected words of all its cases must fit into one array. A
file that is missing, has no end entry or does not fit fails the run.

2.2 Cases
---------

The cases are listed in the following table. They are written by the
reference model.

============= ====================================================================
Case          Subject
============= ====================================================================
workload      Lines in slots of the panel's line period at widths 3840, 514, 544 and
              692, gives the input rate figure
formats       Pixel formats of L1PFCR
reload        Shadow registers, reload at once and in vertical blanking
saturation    Colour and disparity limits
width         Line widths and an early frame start
edges         Depth edges, hole fill at tile boundaries, holes at tile starts against the start level
forward       Same-word operations at every forwarding distance
backpressure  Long horizontal blanking with the input held back
core_reset    Core resets in mid-frame, long and short
olink_reset   Output-link reset in mid-frame
late          Output link slightly fast, input stalled in mid-line
protocol      Tile-buffer protocol counterexamples, frame size and panel timing
              changed between frames
reset_pulse   Core reset of two cycles with broadcast and drain credits in use
reload_cancel Reload at once behind an armed reload in blanking
marker_reset  Core reset a few cycles behind a reload marker
============= ====================================================================

The sign-off accepts at most twelve runs of the bench. Each case has a run of
its own, except reset_pulse, reload_cancel and marker_reset, which follow
backpressure, reload and olink_reset in the runs
`+test=backpressure,reset_pulse`, `+test=reload,reload_cancel` and
`+test=olink_reset,marker_reset`.

The case bad_blanking is not a run of the bench. Its lines of 514 pixels
have a horizontal blanking of 280 cycles, short of the 436 cycles that the
specification, section 9.1, gives for that width. `make rate-bad` runs the
bench on it through sign-off with the locked limits and passes only when
the goal on the input rate refuses it (section 7).

3. Clocks and resets
====================

`core_clk` runs at the period of `+period_ns`. `olink_clk` runs at four times
that period until a stimulus operation 5 sets another one. It starts a third
of a core period late, so at the default periods no edge of the two clocks
meets.

At the start of every case `core_rst_n` is held low for 64 core cycles and
`olink_rst_n` for 16 output-link cycles. Both are released at about the same
time, after which the stimulus starts. A later case of a run also returns
`olink_clk` to four core periods.

The design's assertions are turned off at time zero and on again 32 core
cycles after both resets have been released. A netlist run starts from
random state, in which a unit's own reset can read inactive before the
reset pins have passed the reset tree, and an assertion such as
`a_reserve_range` of `split_issue` then fails at time zero.

4. Stimulus
===========

The operations of the stimulus file are executed in order as the test file
description (section 1.1) defines them. The bench adds the details of the
following table.

==== ============= ================================================================
Op   Name          Execution
==== ============= ================================================================
0    word          `in_valid` stays high between consecutive words, so a line is
                   offered at one word a cycle
1    line          Counts from the cycle in which the previous line operation
                   went on
3    core reset    From cycle 8 of the reset the next word, if any, is offered, so
                   that an accept in reset is seen and the word goes in the first
                   cycle that `in_ready` allows after the reset
4    olink reset   Runs beside the stimulus, which goes on at once
6    wait output   Waits until the number of frames checked since the start of
                   the case reaches F
7    slot          Counts from the start of the previous slot, whenever the
                   previous slot operation went on, so a late source offers the
                   next line at once and stays late. The first slot of a case,
                   and a slot with N = 0, starts the count where it goes on
15   end           Waits until every expected frame of the case has been checked,
                   then starts the next case of the run or ends the run
==== ============= ================================================================

5. Input-link checks
====================

The input checker applies the rules of the following table at every core
clock. A core reset is counted in cycles from its first clock with
`core_rst_n` low, and the count goes on after `core_rst_n` rises.

===================================================== ====================================
Rule                                                  Applies
===================================================== ====================================
No word is accepted while `core_rst_n` is low         every cycle of a core reset
`in_ready` is low                                     from cycle 8 of a core reset
`in_ready` is low                                     first cycle after a core reset, or
                                                      cycle 8 if that is later
===================================================== ====================================

`in_ready` falls at the sixth rising edge after `core_rst_n` falls
(interface specification, section 3), so it is low from cycle 7 and the
limit of cycle 8 leaves one cycle of margin. A reset shorter than six
cycles can end while `in_ready` is still high, so a reset that ends before
cycle 8 is checked in cycle 8 instead.

6. Output-link checks
=====================

6.1 Register sets
-----------------

The checker decodes SSCR, BPCR, AWCR, TWCR, GCR and BCCR from the
configuration words that the input link accepts. A core reset restores their
reset values. A word accepted at the sixth rising edge after `core_rst_n`
falls, or before, is lost with the stream (interface specification, section
3) and is not decoded. Every SRCR write, and every end of an output-link reset,
records the decoded values as a candidate output-side set. The sets are
numbered in the order they are recorded, from 0 for the reset values, and a
failure message names the set it was checked against.

Which set the output side applies, and from which clock, depends on the
configuration handshake. The checker therefore follows each plausible set as
a hypothesis with its own timing and pixel state:

* At the end of the last active line of a frame, every newer set that
  differs starts a hypothesis, which begins checking at the end of the next
  vertical sync pulse. The old hypothesis goes on unchanged. A hypothesis
  that sees vertical sync active for more than (VSH + 2) x (TOTALW + 1)
  clocks before it begins checking is dropped, because no pulse under its
  set is that long.
* From the end of a vertical sync pulse, or from the start of checking after
  an output-link reset, until the first data enable of the frame, every
  newer set that differs, including sets recorded meanwhile, starts a
  hypothesis for the start hold. It begins checking at the first rising edge
  of data enable under its own polarity, with that line as line 0 of the
  frame.
* At the end of an output-link reset, every set from the oldest one still
  followed starts a hypothesis, which begins checking 32 output-link cycles
  later, outside data enable.

The line ends after its front porch, where the output side switches sets.
The checker finds that point by counting TOTALW - AAW clocks from the end of
data enable, because a new sync polarity takes effect there and would move
the sync edges. When the new set has another VSPOL, its hypothesis waits
for a whole vertical sync pulse, since the change of level alone looks like
the end of one.

A set whose marker was accepted before the end of one output frame must be
in use after the end of the next. At the end of a frame, a hypothesis on an
older set that differs from the newest set recorded before the end of the
frame before is dropped, and older sets are not followed. Sets recorded
before the start of a core reset are exempt, because the reset can lose
their marker.

A hypothesis is dropped at its first violation. The run fails when none is
left, with the message of the hypothesis that got furthest. Sets that differ
only in BCCR are followed as one.

6.2 Timing
----------

Under each hypothesis the syncs and data enable are read with the
polarities of its GCR. The values of the following table are checked in
output-link clocks or lines. The generator may hold before the active part of
a line and at the end of vertical blanking, so the back porch is checked only
as a minimum.

=========================== =================================== ====================
Quantity                    Expected                            Checked
=========================== =================================== ====================
Horizontal sync width       HSW + 1                             every line
Vertical sync width         (VSH + 1) x (TOTALW + 1)            every frame
Data enable width           AAW - AHBP                          every active line
Front porch                 TOTALW - AAW                        every active line
Back porch                  at least AHBP - HSW                 every active line
Active lines                AAH - AVBP                          every frame
Frame size                  2 (AAW - AHBP) x (AAH - AVBP)       every expected frame
=========================== =================================== ====================

The following levels are checked as well:

* From output-link cycle 9 of an output-link reset: both syncs high, data
  enable low and both pixels zero, which are the inactive levels of the reset
  polarities.
* From 16 output-link periods after a core reset starts until it ends: both
  pixels of every data enable clock equal to the BCCR colour.

6.3 Pixels
----------

An output frame starts at the first active line after a vertical sync pulse.
Every data enable clock gives `olink_pix0` and then `olink_pix1`, which are
compared in order with the pixel entries of the expected frame. A mismatch
fails the run with the frame, line and pixel number and the expected and seen
values. A line with the wrong number of pixels, a frame with the wrong number
of lines and an active line after the last line of a frame also fail.

After a resync entry with count N the next expected frame is compared with
the first of the next N output frames whose first line matches. The first
frame of every case after the first in a run is found in the same way, with
N = 4. A frame that starts with a matching line is then compared in full. It
is given up, and the search goes on, only when a reset was active within 64
output-link periods of its start or during it. An output-link reset in the
middle of a frame that was not found by a resync fails the run.

7. Watchdog and result
======================

The watchdog counts core cycles in which the stimulus waits for the design
(an offered word, operation 6 or operation 15) and no word is accepted, no
active line ends and no frame is checked. It fails the run at 20,000 cycles
plus three vertical blanking periods of the slowest set still followed.

A run passes when every expected frame has been checked, and prints the
lines of the following table, with `BENCH PASS` last. Any failure prints
`BENCH FAIL` with its reason and ends the run.

========================== ==================================================================
Line                       Value
========================== ==================================================================
RATE frame                 For each measured frame, its width and its worst line, in cycles
                           from the line's slot and in cycles per pixel
FIGURE cycles_per_pixel    Worst measured line of the run: core cycles from the start of its
                           slot up to and including the cycle in which its last pixel is
                           taken, over its pixel count, with two decimals
FIGURE frames_checked      Expected frames checked
FIGURE pixels_checked      Expected pixels checked
BENCH PASS                 Last line of a passing run
========================== ==================================================================

A line is measured when a slot operation of its case (section 4) came
before it, and every measured line must have a slot of its own, or the run
fails. The cycles of a line are those in which the source holds a pixel of
the line that has not yet been taken, since the line's pixels are ready from
the start of its slot. A line that waits behind the one before therefore
counts its wait, and so does a line whose slot comes while the source is
still behind from earlier lines. A line taken on time at the sustained rate
gives two cycles per pixel less the few pixels that the input buffers take
at one a cycle.

The figure is the worst line and not the mean over a frame, because the
first line of every frame only fills the splitter's line buffer and is taken
at about one cycle a pixel. Over a frame of four lines it would hide a delay
of about a quarter of the frame's pixels in cycles.

Only the workload has slot operations, so it alone prints the figure, and
the goal `bench_cycles_per_pixel` of the locked limits, at most 2.0, is
judged on it. The workload covers every width that the rate is measured
at.

8. Limits
=========

The bench does not check the following:

* Underruns are seen only as pixels that differ from the expected ones, so an
  underrun pixel that happens to equal the expected colour passes.
* Pixel values outside data enable are not checked, except in an output-link
  reset.
* The line count of the first frame after an output-link reset assumes that
  no active line came in the first 32 cycles after the reset.
* The front porch of the frame in which a new set takes effect is not
  checked under the new set, and its vertical sync only against the upper
  bound of section 6.1. Lines that a new set makes active after the last
  line of that frame are not compared either.
* A set taken at the start hold is checked from the first data enable, so
  the back porch of that line and the lines before it are checked only under
  the old set.
* Output frames after the end entry are not compared.
* Scan shift is not exercised, and `scan_out` is not checked.
* The input rate is measured only with `olink_clk` at exactly a quarter of
  `core_clk`. A line that is late by less than the pixels that the input
  buffers take at one a cycle, about 20 at the narrow widths of the
  workload, still gives less than two cycles per pixel.
