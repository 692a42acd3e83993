==========================================
salerno-vse layered-depth view synthesis
==========================================

1. Design
=========

salerno-vse renders the eight horizontal-parallax views of a light-field
panel from a colour-plus-depth stream of up to 3840 x 2160 pixels. A pixel
enters on the input link at the west edge and is expanded to ARGB8888. The
layer splitter looks at a 3x3 depth window around each pixel and, where the
pixel is the near side of a depth edge, adds a background layer pixel that
carries the colour and depth of the far side. The broadcast sends each
position, with its foreground and optional background layer, to four
identical slices. A slice serves two views. For each view it computes the
disparity of both layers, splats each layer pixel over two destination pixels
with coverage from its fractional position, and z-tests and blends the splat
into a tile buffer. Finished tiles are drained in order with hole fill and
composited over the background colour. The view interleaver builds each panel
pixel from the subpixels of the views assigned to it and sends two pixels per
output-link clock from the east edge.

The sustained rate is one input pixel every two core cycles, which is the
panel pixel rate, when the input's horizontal blanking covers the wait at
the start of a line (section 9.1). The core clock `core_clk` runs at
1.144 GHz in the base revision and 1.188 GHz in the ECO revision. The output
link clock `olink_clk` runs at a quarter of that, asynchronous to the core.

The design has two levels. The top level is `salerno_vse`. The hardened
partition is `slice`, placed four times as `u_slice0` to `u_slice3`. Slice
*i* serves the global views 2\ *i* and 2\ *i* + 1.

2. Units
========

The top level contains the units of the following table.

========== ============= ==========================================================
Instance   Module        Function
========== ============= ==========================================================
u_fmt      in_fmt        Input capture at the pins, skid buffer, format expansion
u_cfg      cfg_dec       Configuration decode, output-side register set, handshake
u_split    layer_split   Line buffers, 3x3 depth window, background layer
u_bcast    bcast         Spine pipeline to the four slices, broadcast credits
u_ilv      view_ilv      Drain gather, output FIFO, panel timing, output registers
u_slice*   slice         Splat, z-test, blend and drain for two views
========== ============= ==========================================================

Each slice contains the units of the following table. The per-view units are
placed once for each view, and `bank_pipe` once for each bank of each view.

============ ================ ===================================================
Module       Copies           Function
============ ================ ===================================================
slice_in     1                Input FIFO, credit return, slice register copies
splat_front  1                Position capture, depth offset times gain, alpha
                              times constant alpha
disparity    1 per view       Disparity, destination, coverage, background drop
splat_issue  1 per view       Blend factors, bank operation order, issue
splat_tile   1                Tile count, buffer interlock, drain commands
splat_lead   1 per view       Lead record of the next tile (section 9.3)
bank_pipe    2 per view       Read-modify-write pipeline with forwarding
drain_ctrl   1                Drain ownership, post-reset clear, release
tile_drain   1 per view       Drain, hole fill, background composite, clear
slice_out    1                Interleave mask, drain merge, output credits
============ ================ ===================================================

`splat_path` groups the splat units, and `bank_pipe` uses the arithmetic
modules `bank_multiply`, `bank_csa`, `bank_add`, `bank_scale` and
`bank_quotient`. At the top, `layer_split` is built from `split_issue`,
`split_window` and `split_outq`, `view_ilv` from `ilv_gather`, `ilv_fifo`,
`ilv_config` and `ilv_timing`, and `reset_tree` holds the synchronizers and
the registered reset branches.

SRAM macros, clock gates and synchronizers are placed only through the
wrappers `line_ram`, `tile_ram`, `clock_gate`, `sync_bit` and `reset_sync`.

3. Ports
========

The ports of both levels are listed in the interface specification,
section 2.

4. Input link and formats
=========================

4.1 Transfers
-------------

Transfers on the input link are specified in the interface specification,
section 3.

4.2 Format expansion
--------------------

`in_fmt` expands the pixel word to ARGB8888 by L1PFCR.PF, as the LTDC pixel
format register describes (LTDC register block, L1PFCR). A field of *n* bits
is widened to 8 bits by repeating its bits from the most significant end
(for example, R5 becomes {R5, R5[4:2]}). The formats are listed in the
following table. The colour look-up table of the LTDC is not implemented, so
L8, AL44 and AL88 are expanded as grey levels.

==== ========= ============================= ========================================
PF   Format    Bits used of in_data[31:0]    Expansion
==== ========= ============================= ========================================
0    ARGB8888  [31:0]                        A [31:24], R [23:16], G [15:8], B [7:0]
1    RGB888    [23:0]                        A = 255, R [23:16], G [15:8], B [7:0]
2    RGB565    [15:0]                        A = 255, R5 [15:11], G6 [10:5], B5 [4:0]
3    ARGB1555  [15:0]                        A = 255 if [15] else 0, R5 [14:10], G5 [9:5], B5 [4:0]
4    ARGB4444  [15:0]                        A4 [15:12], R4 [11:8], G4 [7:4], B4 [3:0]
5    L8        [7:0]                         A = 255, R = G = B = L8
6    AL44      [7:0]                         A4 [7:4], R = G = B = L4 [3:0]
7    AL88      [15:0]                        A [15:8], R = G = B = L [7:0]
==== ========= ============================= ========================================

Depth passes unchanged. A smaller depth value is nearer to the viewer.

5. Registers and reload
=======================

5.1 Register map
----------------

The register map is given in the interface specification, section 5.1.

5.2 Shadow and active copies
----------------------------

Shadow and active copies and the reload rules are given in the interface
specification, section 5.2.

5.3 Order of items at the layer splitter
----------------------------------------

`layer_split` holds one line, so its output is the previous line. Its output
stream is defined by its input stream as follows, with *y* the line number in
the frame and *W* the active SIZE.WIDTH.

* On input pixel (*x*, *y* + 1) with *x* >= 1, it emits position (*x* - 1, *y*).
* On input pixel (*W* - 1, *y* + 1), it then also emits position (*W* - 1, *y*).
* A configuration item is emitted at the point where it arrives.
* When the last line of the frame ends (its `in_eol` with *y* = HEIGHT - 1),
  the splitter emits that whole line with bottom replication before it
  accepts further input.
* An `in_sof` that arrives before HEIGHT lines have ended first flushes the
  last complete line as the last line of its frame, then starts the new frame.
  After a frame cut short, SIZE must not be reloaded before the `in_sof` that
  flushes its last complete line, because the reload would be emitted ahead
  of that line and apply to it.
* Lines after line HEIGHT - 1 and before the next `in_sof` are accepted and
  dropped.

The output side of `layer_split` uses the register copies that are active
where each item is emitted. A configuration item therefore reaches the slices
at its emitted place, which can be up to a line earlier in image terms than
where it entered.

6. Layer splitter and broadcast
===============================

6.1 Broadcast item
------------------

The broadcast item is 112 bits wide. Bit 0 is the kind (0 position, 1
configuration). The fields are listed in the following table.

======== ============ ==============================================
Kind     Bits         Field
======== ============ ==============================================
both     [0]          Kind
position [12:1]       Position *x* in the line
position [13]         First position of a frame (*x* = 0, *y* = 0)
position [14]         Last position of a line (*x* = WIDTH - 1)
position [46:15]      Foreground ARGB8888
position [62:47]      Foreground depth
position [63]         Background layer present
position [95:64]      Background ARGB8888 (zero when absent)
position [111:96]     Background depth (zero when absent)
config   [32:1]       Register value
config   [44:33]      Register address
config   [111:45]     Zero
======== ============ ==============================================

6.2 Background layer
--------------------

For position (*x*, *y*), let D(*i*, *j*) and C(*i*, *j*) be depth and
expanded colour, with *i* clamped to [0, W - 1] and *j* clamped to the
frame's lines. The splitter computes:

* zc = D(*x*, *y*), zl = D(*x* - 1, *y*), zr = D(*x* + 1, *y*).
* The far side xf is *x* - 1 when zl >= zr, else *x* + 1, and zf = D(xf, *y*).
* An edge is present when zf > zc + THRESH, computed without overflow.

The foreground layer is C(*x*, *y*) with depth zc. When an edge is present
the background layer is present, with colour C(xf, *y*) and depth
max(D(xf, *y* - 1), D(xf, *y*), D(xf, *y* + 1)).

6.3 Line buffers
----------------

Depth is held for the two lines above the incoming line in four
`fakeram_256x128` macros, eight 16-bit depths a word and two macros a line.
Colour is held for one line in four macros, four ARGB8888 pixels a word and
1024 pixels a macro. Each macro is single-ported and does at most one read
and one write for each word of pixels passing, so it is idle at least half of
the time at one pixel a cycle.

6.4 Broadcast
-------------

`bcast` sends each item to the four slices at once. It holds one credit
counter per slice, starting at BC_CREDITS (8), and sends only when every
counter is non-zero. The spine has one register stage in `u_split`, one for
each pair of slices and one inside each slice at its pins.

7. Disparity, coverage and blend factors
========================================

7.1 Disparity
-------------

For global view *g* (0 to 7), the view factor is k = 2\ *g* - 7. For a layer
of depth z the slice computes, in two's complement:

* t = ZPLANE - z (17 bits)
* p = t x GAIN (25 bits, GAIN signed)
* q = p x k (28 bits)
* d = q >>> 8, an arithmetic shift, so rounded towards minus infinity
* d16 = min(max(d, -511), 511), in sixteenths of a pixel

7.2 Destination and coverage
----------------------------

The destination is X = 16\ *x* + d16. The left pixel is p0 = X >>> 4 and the
fraction f = X mod 16 (0 to 15). The splat has two operations: p0 with
coverage w0 = 255 - 16\ f, and p0 + 1 with coverage w1 = 16\ f. An operation
is issued only when its coverage is non-zero and its pixel lies in
[0, WIDTH - 1].

The background splat of a view is dropped when the foreground's and
background's p0 differ by at most one, since the foreground and hole fill
then cover it.

7.3 Blend factors
-----------------

The factors depend only on the splat. With As the pixel alpha and CA the
layer's CONSTA, both 8-bit:

* a1 = CA when BF1 is 4, else div255(As x CA)
* a2 = CA when BF2 is 5, else div255(As x CA)
* F1 = div255(w x a1)
* F2 = 255 - div255(w x a2)

where div255(n) = (n + 128 + ((n + 128) >> 8)) >> 8, which equals n / 255
rounded half up for 0 <= n <= 65025. The codes follow the LTDC blending
factors register (LTDC register block, L1BFCR): 4 is the constant alpha and
6 the pixel alpha times the constant alpha for BF1, and 5 and 7 their
complements for BF2. Other codes act as 6 and 7.

8. Tile buffers and blending
============================

8.1 Tiles
---------

A tile is 256 destination pixels of one line: tile *n* holds pixels 256\ *n*
to 256\ *n* + 255. Even pixels go to the even bank and odd pixels to the odd
bank, at word ((pixel mod 256) >> 1). Each view has two buffers, A and B, of
two banks each, in eight `fakeregfile_128x64` macros a slice. Buffers
alternate by a tile count that runs across line ends and frames from the
core reset, so the first tile of a line and the last tile of the line before
never share a buffer.

The tile word is listed in the following table. Colour is stored
premultiplied by its accumulated opacity.

========= ==================================================
Bits      Field
========= ==================================================
[31:0]    Colour C, ARGB8888, premultiplied
[47:32]   Depth Z
[55:48]   Coverage K
[63:56]   Zero
========= ==================================================

A clear word has C = 0, Z = 0xFFFF and K = 0.

8.2 Operation result
--------------------

Each operation of a splat with colour S, depth zs, coverage w and factors F1
and F2 reads the word (C, Z, K) and writes back (C', Z', K'):

* near = zs < Z
* u = div255(F1 x (255 - K))
* (G1, G2) = (F1, F2) when near, else (u, 255)
* Z' = zs when near, else Z
* K' = K + div255(w x (255 - K))
* C'.A = min(255, div255(G1 x 255 + G2 x C.A))
* C'.ch = min(255, div255(G1 x S.ch + G2 x C.ch)) for R, G and B

A farther or equal splat thus fills only the part that is not yet covered.
For opaque splats the two orders of a near and a far splat agree within two
codes of each channel, the rounding of the 1/255 scaling.

The limit of a farther splat is the geometric coverage K, not the
accumulated opacity C.A. A farther splat that comes after a fully covering
translucent splat on the same pixel (K = 255) therefore gets u = 0 and is
hidden, while one that comes before it shows through it with weight F2. This
dependence on stream order is the behaviour of the design, and the result is
always the one of section 8.3.

The factor is taken from coverage because of the pipeline of section 10.
Operations on one word can be two cycles apart, and Z' and K' are final at
the end of P2, so a later operation takes them through the one-cycle select
of P1. The opacity C.A is final only at the end of P4 and reaches a later
operation in P3. A factor taken from opacity would need the opacity result in
P2 as well, a product, an add and a clamp behind the select in the same stage
as u. Added stages within the write-back limit of seven cycles do not help,
because the loop of select, factor and opacity update must close within the
two cycles between operations on one word.

8.3 Order
---------

The result of the buffers is that of applying the operations one at a time
in stream order: position by position, and within a position, for each view,
the foreground splat before the background splat. Operations of one position
and view reach distinct pixels, so their order within the position does not
change the result. The hardware reorders operations within a position and
keeps this result through forwarding (section 10).

9. Drain
========

9.1 Release
-----------

Tile *n* of a line is complete when the slice has issued every operation of
the positions up to 256(*n* + 1) + 31 and they have been written back, or
when the line has ended. Its drain then starts. Each cycle the drain reads
one word of each bank of each view (two pixels) and clears it on the same
edge, and it emits at most one position a cycle for all views of the slice
together. Each view keeps a queue of up to six covered pixels ahead of the
output position, so a hole run is scanned without stopping the other view.
When every view has read, cleared and emitted the whole tile, the buffer is
released. One tile drains at a time.

The slice holds back a position whose highest reachable tile,
(*x* + 32) >> 8 in the line's tile count, has a buffer that is not yet
released, and the stall withholds `bc_credit`. A fully covered tile drains in
262 cycles when the output is not back-pressured, against the 384 cycles
between complete and the next use of its buffer.

The first position of a line reaches the buffer of the last but one tile of
the line before. For a width *W* = 256\ *k* + *m* with *k* >= 1 and *m* >= 1
that is tile *k* - 1, the line's last full tile, and the first position of
the next line waits until it is released. In normal operation the panel
paces the output and the output FIFO holds the drain back, so the release
follows the panel. The wait is derived below for the input paced at the
panel's line rate and `olink_clk` at exactly a quarter of `core_clk`, with
cycles counted from the issue of the line's first position in the slice.

The panel starts a line at its line hold once the FIFO holds the start level
of the line's tile 0 (section 11.2). Tile 0 is complete when position 287 is
written back, 574 cycles after the first position. The drain then needs 64
cycles for the 64 pixels of the start level and about 37 cycles for the
write-back, the drain pipeline, the gather and the crossing to `olink_clk`,
so the panel starts the line 675 cycles after its first position. A run of
holes at the start of tile 0 delays this by up to 38 cycles, for the widest
run of 62 pixels.

From then on the drain stays 139 pixels ahead of the panel. This is the
output FIFO (128 pixels), the gather buffers (8), the slice's item queues (6)
and the two pairing registers, less about 5 pixels for the crossing of the
read pointer and the return of credits. Tile *n* is therefore released when
the panel reaches pixel 256(*n* + 1) - 139, at half a pixel a cycle
675 + 2(256(*n* + 1) - 139) cycles after the line's first position, which is
512\ *k* + 397 cycles for tile *k* - 1.

The next line's first position comes 2\ *W* + *H* cycles after that of the
line, where *H* is the horizontal blanking in core cycles (four times the
`olink_clk` cycles of a panel line outside data enable). It issues in the
cycle after the release, so it waits 398 - 2\ *m* - *H* cycles, and up to 38
cycles more after a run of holes. The blanking that the input needs is
given in the following table, with 4 cycles added for the phase of
`olink_clk`.

================================ ================================ ================================
Width                            Wait with no blanking            Horizontal blanking needed
================================ ================================ ================================
*m* = 0                          None                             None
1 <= *m* <= 219, *k* >= 1        398 - 2\ *m* to 436 - 2\ *m*     440 - 2\ *m* cycles
                                 cycles                           (110 - *m*/2 `olink_clk` cycles)
*m* >= 220                       None                             None
================================ ================================ ================================

With less blanking the input falls behind the panel at every line start by
the difference, the panel holds at each line start, and the delay carries
over into the next frame. The 3840-pixel lines of the requirements (*m* = 0)
have no wait, since the next line's first position then needs the buffer of
tile *k* - 2, which is released 512 cycles earlier.

After a core reset every word of every tile buffer is cleared, which takes
128 cycles, and the slice returns no credit until it is done.

9.2 Output colour
-----------------

A pixel is covered when K > 0. The output colour of a covered pixel is, for
each of R, G and B, min(255, C.ch + div255(BG.ch x (255 - C.A))), with BG
the BCCR colour active in the slice.

9.3 Hole fill
-------------

A pixel with K = 0 is a hole. Its colour is the output colour of one of two
neighbours in the same line:

* L, the nearest covered pixel to its left, at any distance.
* R, the nearest covered pixel to its right, if it lies in the same tile or
  in the first 64 pixels of the next tile of the line. Otherwise R is absent.

The hole takes R when R is present and L is absent or Z(R) > Z(L), else L.
When both are absent it takes the background colour. Since R of a hole at the
end of tile *n* can lie in tile *n* + 1, the drain emits such a trailing run
only once the positions up to 256(*n* + 1) + 95 have been written back, or
the line has ended. The slice records, at write-back, the lowest covered
pixel of the first 64 pixels of the next tile with its latest colour and
depth, so the trailing run never waits for the next tile's drain. The record
belongs to the tile after the one being drained. The record of tile *n* + 1
is cleared when tile *n* - 1 is released, and writes to the drain's own tile
are not recorded.
A tile whose drain ends before its run condition is met (it has no trailing
run) leaves no condition behind for a later tile of the same buffer.

9.4 Interleave mask
-------------------

Panel pixel (*x*, *y*) takes subpixel *c* (0 red, 1 green, 2 blue) from view
v(*x*, *y*, *c*) = (3\ *x* + *c* + OFFSET + *y* x SLANT) mod 8, with *y* the
line number in the frame. A slice drives, for each local view, its output
colour with every subpixel that belongs to another view set to zero.
`dr_data[24v+23:24v]` holds local view *v* as {R, G, B}. The panel pixel is
the OR of the eight masked colours.

10. Read-modify-write pipeline
==============================

10.1 Stages
-----------

Each bank of each view runs the pipeline of the following table. Issue to
write-back takes five cycles, against the limit of seven.

===== ==========================================================================
Stage Work
===== ==========================================================================
P0    Read address to the macro. Address compare against the operations issued
      two to five cycles earlier, registered as a one-hot select.
P1    Macro read data. Forwarding select of depth and coverage. Depth compare.
P2    u and the coverage increment, one 8x8 product each, with the 1/255 scaling.
      Selection of G1, G2 and Z'.
P3    Colour operand select from the result history. Eight 8x8 products in
      carry-save form.
P4    Sum, 1/255 scaling, rounding and clamp.
P5    Write-back. The P5 register is entry 0 of the four-entry result history.
===== ==========================================================================

The depth and coverage of an operation are final at the end of its P2, and
its colour at the end of its P4.

10.2 Schedule
-------------

A slot is the two cycles of one position. Each bank takes at most two
operations a slot, one from each layer, at distinct words. `splat_issue`
issues the foreground's operations before the background's and orders each
bank's operations so that the first of a slot differs from the last one
issued in the slot before, and puts a lone operation that equals it in the
second cycle. An empty slot sets no rule. Two operations on one word are
therefore at least two cycles apart.

10.3 Forwarding
---------------

The P0 compare covers the operations issued two to five cycles earlier and
picks the most recent match. An operation issued *k* cycles earlier gives
its Z' and K' to the later P1 and its colour to the later P3 from history
entry *k* - 2. The macro returns the old word when a read and a write of one
word share a clock edge, so the operation five cycles earlier is forwarded.
Operations six or more cycles earlier have been written. The sources of the
P1 select are therefore the P3, P4 and P5 registers and history entry 1,
which holds Z' and K' as well as the colour.

11. View interleaver and output link
====================================

11.1 Gather and FIFO
--------------------

`view_ilv` takes one item from each slice when all four have one, ORs the
data, and pairs the even and odd pixel of each pair into one entry with the
tags of the even pixel. The output FIFO holds 64 entries (128 pixels) and
crosses to `olink_clk` with Gray-coded pointers. Each slice gets DR_CREDITS
(8) credits of gather buffer.

11.2 Panel timing
-----------------

The panel timing and its holds are specified in the interface
specification, section 4.

The start level of 64 pixels (32 entries) is set by the drain at a tile
start. A hole of 62 pixels at the start of a tile in view 7 delays the first
drained pixel of that tile by up to 32 core cycles, which is eight
`olink_clk` periods, so the panel takes 8 entries meanwhile. With input paced
at the panel's line rate, that is the whole margin of a start level of 32
pixels, and a start level of 64 pixels keeps 8 entries in hand. The
verification document, section 2, gives the levels found by simulation.

The FIFO holds the start level with room to spare. The gather writes at most
one entry every two core cycles, and the read side sees a write up to one
core cycle and three `olink_clk` periods late, so at most seven entries are
in flight. The start level and these take at most 39 of the 64 entries.

12. Clocks, resets and modes
============================

12.1 Clocks
-----------

The clocks are listed in the following table. Setup uncertainty is 3% of the
base period and hold uncertainty 8 ps.

========== ========== =========== ========== ==========================================
Clock      Port       Base period ECO period Domain
========== ========== =========== ========== ==========================================
core_clk   core_clk   0.874 ns    0.8418 ns  All logic but the output side of u_ilv
olink_clk  olink_clk  3.496 ns    3.367 ns   FIFO read side, panel timing, outputs
scan       both ports 10.0 ns     10.0 ns    Every register in mode shift
========== ========== =========== ========== ==========================================

12.2 Resets
-----------

What each reset does is specified in the interface specification,
section 6.

12.3 Modes
----------

In mode `func`, `scan_en` is 0. In mode `shift` the tester drives both clock
ports at 100 MHz and shifts the chains. Every register is a scan flop, and
every clock gate takes `scan_en` as its test enable. A chain stays within one
clock domain and never ends on a synchronizer's first stage.

13. Floorplan
=============

13.1 Slice
----------

The slice outline is derived from the scan netlist and the macros at a
starting utilization of 52.5%, in the 128:86 proportion of its slot beside
the spine. That value keeps the outline of the first freeze, which the die
area goals of both levels hold, around the netlist of the base RTL. The
figures of the base RTL (section 15) are listed in the following table.

======================== ==================
Quantity                 Value
======================== ==================
Standard cells (scan)    7,486 um2
Tile macros (8)          2,247 um2
Core                     166.104 x 111.240 um
Die                      168.264 x 113.400 um
Starting utilization     52.7%
======================== ==================

Every pin is on the south edge of the slice, which faces the spine in both
rows of the top. The eight tile macros lie along the north edge, away from
the spine, one pair for each bank of each view. The two buffers of a bank face each other across a
6.48 um pin channel, since every macro pin is on one edge, and the channel is
kept free of logic during placement for the hold buffers of the macro inputs.
The bank pipelines sit between the channels and the spine edge. `bc_data`
lies toward the west, `dr_data` toward the east and the clock in the middle. Signals route on M1 to M6, and the supply straps
end on M6, which carries the supply pins.

13.2 Top
--------

The top is a 2:1 rectangle whose height is set by two slice rows and the
12 um spine. The figures are listed in the following table.

======================== ==================
Quantity                 Value
======================== ==================
Die                      487.08 x 243.54 um
Core                     482.76 x 239.22 um
Spine                    12 um
Channel between slices   6 um
Starting utilization     79.2%, slices as macros
======================== ==================

The four slices form a 2 x 2 array on the spine, the north row in R0 and the
south row mirrored about the x axis (MX), so that every slice pin faces the
spine. `u_ilv` takes a
36 um strip at the east edge beside the output pins. The west region holds
the eight line-buffer macros in two rows of four flush with the north and
south core edges, `u_fmt` and `u_cfg` at the input pins, and `u_split` with
the head of `u_bcast` in the band between the macro rows and the slices.
Signals route on M1 to M7, and the grid uses M8 and M9 with its supply pins
on M9. The static drop limit of 3% is shared as 2% for the top and 1% for the
slice.

13.3 Clocking
-------------

`core_clk` enters on the south edge and `olink_clk` at the east edge. Every
register is a scan flop with no asynchronous reset, so the core tree reaches
the flops, the clock gates and the clock pins of all macros (which are
clocked from the register tree, not from a separate macro tree). The port
registers of the input link stand at the west pins and are placed near the
mean clock arrival, since the input budget leaves about a third of the cycle.

In the slice every clock gate is cloned into copies of at most 12 flops,
each placed at the centre of its flops, and the free flops get a buffer per
group of 12. The tree is built on the clock port's net with these as its
sinks, so gated and free flops lie at the same depth and no delay chain
balances them. The tile macros are clocked from buffers of their own on the
tree's third level, ahead of the flops.

The top's tree is one tree built without insertion delay. Leaves whose
flops arrive early against the 90th percentile of the core leaves get delay
buffers in front of their flops, one buffer chain for each part of a leaf
that spans no more than 40 um. The line buffers hang on the nearest ungated
leaf, and the link's port registers are clocked within 5 ps of the core
flops' mean. Each slice clock pin has a buffer of its own on an early net of
the tree, and delay buffers in front of it bring the pin to the mean of the
top's core_clk flops less the slice's insertion delay, taken from its timing
view, less 20 ps. The 20 ps allow for the routed tree, which came out about
40 ps faster than its placement estimate at the top's flops and only 10 to
30 ps faster at the slice pins.

After the tree, each scan chain is put in the order of the tree's leaves, so
that shift-mode links stay within one branch. Eight slice chains share the
seven core_clk scan ports, so one top chain carries two of them, and its
length (9,356 stages in the release 1.2 netlist) sets the shift time. The
shortest possible longest chain is 8,351 stages.

14. Size
========

The requirements estimate 27,000 cells a slice and 16,000 at the top. First
synthesis gave 51,273 and 23,179. The four bank pipelines of a slice hold
ten 8x8 products each and take about 25,600 cells, so the slice stays well
above its estimate. VIEWS_PER_SLICE = 1 would give about 30,000 cells a
slice, nearer the estimate, but only four views and 24 macros, while the
engine must render eight views with 40 macros. VIEWS_PER_SLICE is therefore
kept at 2, and the RTL is written for that value only.

The planned size is corrected to the frozen RTL instead: 51,000 cells a
slice and 20,000 at the top, about 224,000 placed in all with the four
slices. The sign-off limit on cells at each level states that planned size.
The following table sets the estimate, the planned size and the count of
the first frozen RTL and of the base RTL (section 15) side by side.

============ =========== ============ =========== ===========
Level        Estimate    Planned      First RTL   Base RTL
============ =========== ============ =========== ===========
slice        27,000      51,000       50,890      51,494
salerno_vse  16,000      20,000       19,963      22,499
============ =========== ============ =========== ===========

The counts are those of synthesis, before scan, clock tree and repair, with
the twelve macros and slices included. The top of the base RTL has 20,877
cells without buffers and ties, which the size check of `signoff run
--only size` holds against 1.5 times the planned size. ABC maps the whole
`view_ilv` unit again after any change inside it. The start-hold change of
section 15 adds a register and a load of the two counters, and moved the
count by 2,636 cells, while variants of it gave 21,800 to 25,848 (`make
synth-top`).

15. RTL freeze
==============

The RTL of the base revision is frozen at the commit that carries this
section. The netlist synthesized from it is the start of the ECO revision.
The floorplan derives both outlines from the slice's starting utilization
(section 13.1), and the figures are listed in the following table.

============ ========== ======================= ============
Level        Cells      Die                     Die area
============ ========== ======================= ============
slice        51,494     168.264 x 113.400 um    19,081 um2
salerno_vse  22,499     487.08 x 243.54 um      118,624 um2
============ ========== ======================= ============

The cell counts are those of synthesis, before scan, clock tree and repair.
The slice RTL is that of the first freeze at commit 775f9bb but for item C9,
with which synthesis gives 51,494 cells against 50,890 before. A later change
to the RTL must name the report, review item or failing test that calls for
it, and is recorded in the following table.

====== ============================================ =========================================
Item   Reason                                       Change
====== ============================================ =========================================
C1     A set sent during the start hold after an    `ilv_timing` applies a set that arrives
       output-link reset, or a blanking reload      after line AAH at the start position and
       that reaches the output side after line      loads its counters from it before the
       AAH, waited a whole frame, so the frame      hold is judged (interface specification,
       was shown on the old timing (design review,  section 4). `ilv_config` applies it on
       item C1)                                     `start_take`.
C2     A farther splat behind a translucent, fully  None. The order dependence is specified
       covering splat is hidden in one order and    as the behaviour of the design (section
       shown in the other (design review, item C2)  8.2).
C8     A core reset of two cycles in traffic left   `reset_tree` holds every captured core
       credit pulses and drained items crossing     reset at least eight cycles and gives
       into units that had left reset, so the       each top unit three register levels
       credit counters passed their limit (design   below the trunk, as a slice's units
       review, item C8)                             have (interface specification, section
                                                    6.1).
C9     An immediate marker behind a blanking        `slice_in` clears its armed reload at a
       marker left the slices' reload armed, so     marker with IMR, as `in_fmt` and
       later writes were loaded at the next frame   `layer_split` do.
       start (design review, item C9)
C10    A core reset a few cycles after a marker     `cfg_dec` clears its request flop only in
       reloaded the request flop and the offered    an output-link reset, and loads the reset
       set of an open handshake, so the output      values into the offer only while no
       side applied the reset values (design        request is open (interface specification,
       review, item C10)                            section 5.2).
====== ============================================ =========================================

The undecided `u_ilv.fifo_head` registers of the first top sign-off run
called for no change. They stayed undecided only while the slices' scan
inputs differed from the RTL, and the rtl check decides them once these
pins are held as inserted.

16. ECO revision
================

16.1 Periods and budgets
------------------------

The ECO revision runs the frozen base layout faster. Its clocks are listed
in the following table. The setup uncertainty stays at the base figures,
which are above 3% of the ECO periods, so the same locked limits bind both
revisions. Hold uncertainty is 8 ps, and the derates are 5% early and late
in both.

========== =========== ========== ================= ===============
Clock      Base period ECO period Setup uncertainty Share of ECO
========== =========== ========== ================= ===============
core_clk   874 ps      841.8 ps   26.2 ps           3.1%
olink_clk  3,496 ps    3,367 ps   104.9 ps          3.1%
scan       10,000 ps   10,000 ps  300 ps            3.0%
========== =========== ========== ================= ===============

Every port budget is the same share of the period in both revisions. The
budgets are given in the following table as the part of the period that
lies outside the level, in mode `func`. In mode `shift` every port takes
30% of the scan period (3,000 ps) in both revisions.

================================ ====== ============ ============
Ports                            Share  Base         ECO
================================ ====== ============ ============
Input link, `in_ready`           65%    568.1 ps     547.2 ps
Output link                      40%    1,398.4 ps   1,346.8 ps
Scan ports on core_clk           30%    262.2 ps     252.5 ps
Scan port on olink_clk           30%    1,048.8 ps   1,010.1 ps
Slice broadcast and drain ports  50%    437.0 ps     420.9 ps
Slice scan ports                 30%    262.2 ps     252.5 ps
================================ ====== ============ ============

The resets and the crossings between the clocks are bounded at 874 ps in
both revisions, because the base constraints give that bound as a fixed
figure and not as a share of `core_period`. At the ECO period the bound is
therefore one base period, not one ECO period.

16.2 Slice boundary split
-------------------------

The slice's port budgets may be split again between the levels. The split
is derived for each group of slice ports from the ECO runs of both levels,
at the slow corner in mode `func`. The groups are the broadcast inputs
(`bc_valid`, `bc_data`), `rst_n`, `dr_credit`, `bc_credit` and the drain
outputs (`dr_valid`, `dr_data`, `dr_tag`). With the period *P* and the
setup uncertainty *U*:

* The slice's part *t*\ :sub:`s` is *P* less *U*, the present outside
  budget and the group's worst setup slack in the slice's ECO sign-off
  run (pin to register for inputs, register to pin for outputs).
* The top's part *t*\ :sub:`t` is the group's worst path delay at the top
  from the launching register to the slice pin, or from the slice pin to
  the capturing register, counted from the mean clock arrival, in the flat
  timing of the ECO layouts.
* The margin is *m* = *P* - *U* - *t*\ :sub:`s` - *t*\ :sub:`t`. The
  outside share is (*t*\ :sub:`t` + *m*/2) / *P*, rounded down to a whole
  percent, and the slice keeps the rest of the period.

Both sides of each slice boundary then sum to the period. A group with a
negative margin cannot be split and is a timing miss of the ECO. The
outside share goes into the slice's ECO constraints and into the port
budgets of its ECO sign-off configuration. The base constraints write the
share of 50% as a fixed factor of `core_period`, and OpenSTA cannot replace
an input delay that carries a reference pin, so a new share needs the
factor as a variable of the base constraints or ECO constraints that give
the slice budgets in full.

The slice's side of the split is derived from the slice's ECO sign-off run
on its second round (run record ECO revision of the slice at 1.188 GHz,
section 7), timed at SS in mode `func` with that run's parasitics and the
present outside budget of 420.9 ps. It is given in the following table. The
slice's budget is its part *t*\ :sub:`s` with the setup uncertainty, and the
outside budget is the rest of the period, so the two sum to 841.8 ps at
every boundary. The outside budget is therefore the most that the top may
take before the margin is shared.

=============================== ========= ============ ============= ============ ============
Ports                           Direction Slack at 50% *t*\ :sub:`s` Slice budget Outside
=============================== ========= ============ ============= ============ ============
`bc_valid`, `bc_data`           input     +190.3 ps    204.4 ps      230.6 ps     611.2 ps
`rst_n`                         input     +200.7 ps    194.0 ps      220.2 ps     621.6 ps
`dr_credit`                     input     +233.7 ps    161.0 ps      187.2 ps     654.6 ps
`bc_credit`                     output    +289.0 ps    105.7 ps      131.9 ps     709.9 ps
`dr_valid`, `dr_data`, `dr_tag` output    +272.1 ps    122.6 ps      148.8 ps     693.0 ps
=============================== ========= ============ ============= ============ ============

Every group leaves the top more than the present 420.9 ps. `slice_id` is
tied at the top and is not split, and its worst path into `dr_data` needs
375.2 ps inside the slice. The top's part *t*\ :sub:`t` comes from the flat
timing of both levels' layouts at SS in mode `func` (release run, commit
8bded43, `make boundary-split` at both periods, and `make
boundary-split-rev` on the revision's fifth slice round, all of which gave
the same parts), and is given in the following table with the margin that
the outside budget leaves over it.

=============================== ========= ============= ============ ============
Ports                           Direction *t*\ :sub:`t` Outside      Margin
=============================== ========= ============= ============ ============
`bc_valid`, `bc_data`           input     343.7 ps      611.2 ps     267.5 ps
`rst_n`                         input     157.4 ps      621.6 ps     464.2 ps
`dr_credit`                     input     314.0 ps      654.6 ps     340.6 ps
`bc_credit`                     output    345.7 ps      709.9 ps     364.2 ps
`dr_valid`, `dr_data`, `dr_tag` output    582.0 ps      693.0 ps     111.0 ps
=============================== ========= ============= ============ ============

Every group fits with margin, the drain group with the least. The
constraints keep the starting split of 50%, since both levels meet their
sides of it in both revisions (release 1.2 run, commit 2c8c071).

16.3 Frozen items and limits
----------------------------

The base of the RTL of section 15 was signed off in the release 1.2 run, a
clone of commit 2c8c071 whose flow rebuilds both levels' eco databases from
an empty build folder, and that commit is the frozen design. The base of the
RTL before items C8 to C10 was signed off at commit e6da050, the commit of
release 1.0. After base sign-off the netlist, floorplan, pins, macros and
clock tree are frozen. ECO rounds may resize cells, swap their threshold
flavour, insert buffers and move cells. The limits of the revision are given
in the following table.

=========================================== ======================================
Limit                                       Value
=========================================== ======================================
Instances touched by all ECO rounds         At most 4% of each level's instances
SLVT cells after the ECO                    At most 32% of each level's cells
SLVT cells at base                          At most 28% of each level's cells
=========================================== ======================================

Sign-off compares each ECO database with the base's eco database and
keeps its ports, logic, clock tree, pins, pin order and outline. Only
sizes, buffers, inverter pairs, cloned gates and swaps of like pins may
differ in the logic, and equivalence and RTL checks compare the ECO netlist
with the base's synthesis netlist and the frozen RTL.

16.4 Constraints and configurations
-----------------------------------

The ECO constraints set the ECO periods and read the base constraints of
their level and mode, so the two revisions share every budget and
exception. The files are listed in the following table.

============ ====== ======================================= ==============================
Level        Mode   Constraints                             Sign-off configuration
============ ====== ======================================= ==============================
slice        func   constraints/slice/eco_func.sdc          signoff/slice_eco.toml
slice        shift  constraints/slice/eco_shift.sdc         signoff/slice_eco.toml
salerno_vse  func   constraints/salerno_vse/eco_func.sdc    signoff/salerno_vse_eco.toml
salerno_vse  shift  constraints/salerno_vse/eco_shift.sdc   signoff/salerno_vse_eco.toml
============ ====== ======================================= ==============================

Both configurations include the locked limits of the base, whose clock
entries allow the base periods as the longest. The ECO periods are shorter
and pass them, but a later clock entry for the same clock and mode does not
bind, so goals on the figures `period_core_clk_ns` (at most 0.8418 ns) and,
at the top, `period_olink_clk_ns` (at most 3.367 ns) hold the ECO periods.
The top judges the slice by the views written from the slice's ECO
database and by the slice's ECO sign-off run.
