=========================================
Top closure: grid, scan pins and tree
=========================================

1. Result
=========

The second pass of the top took the misses of its first whole sign-off run
(runs/first_signoff.rst, section 4) that lie in the top's own floorplan and
clock tree. It ran on the frozen RTL with the slice views and GDS of the
slice's second run, through global route and then once through routing,
extraction and GDS. The stage summaries are given in the following table,
timed by the flow at SS with propagated clocks. Hold is the flow's figure
over SS and FF, and the cells count repair, hold and clock buffers.

============ ========= ============ =========== ============ ======== ========= ========
Run          Stage     WNS 0.874 ns WNS 0.8418  TNS 0.8418   Hold     Overflow  Cells
============ ========= ============ =========== ============ ======== ========= ========
First pass   detail    -130.1 ps    -152.7 ps   -426 ps      +11.4 ps n/a       20,081
First pass   cts       +12.4 ps     -19.8 ps    -38 ps       +15.0 ps n/a       34,354
First pass   groute    -19.3 ps     -41.8 ps    -893 ps      +5.1 ps  0         34,642
Second pass  detail    +75.2 ps     +63.9 ps    0            +11.4 ps n/a       20,057
Second pass  cts       +16.8 ps     -1.3 ps     -1 ps        +15.0 ps n/a       33,966
Second pass  groute    +1.2 ps      -31.0 ps    -110 ps      +5.4 ps  0         33,980
============ ========= ============ =========== ============ ======== ========= ========

Global route took 236 s against 1,429 s in the first pass, since its
repair found 7 hold and 2 setup endpoints to mend instead of several
hundred.

2. Scan ports
=============

The miss at `scan_out[5]` (-42.3 ps, -75.5 ps flat) came from the pin
row. Every scan pin stood west of the west slice column, and the chain of
`u_slice2` left the slice at the spine of the east column and crossed the
die to it. The floorplan now puts each scan output on the south edge under
the slice whose chain ends it, next to the x of the slice's own
`scan_out` pin, so that the wire runs straight down over the south slice.
The scan inputs go to the west pin row or to the east strip by where the
middle of their chain's strip of flops falls, with the interleaver's flops
counted as east. The placed slack rose from -130.1 ps to +75.2 ps at
0.874 ns, and the worst placed path is no longer a port.

The pins of the second pass are listed in the following table.

================================ ===================================== =============
Pins                             Place on the south edge               x (um)
================================ ===================================== =============
`scan_out[0]` to `scan_out[3]`   Under the west column (`u_slice0/1`)  267.6 to 274.7
`scan_out[4]` to `scan_out[6]`   Under the east column (`u_slice2/3`)  442.3 to 448.6
`scan_in[0]` to `scan_in[2]`     West pin row, with `core_rst_n`       102.4 to 103.9
`scan_in[3]` to `scan_in[7]`,    East strip, with `olink_rst_n`        457.8 to 480.6
`scan_out[7]`
================================ ===================================== =============

The rule does not yet see where a strip really starts. The chain of
`scan_in[2]` holds west-region and spine flops, and its walk starts on the
spine at x = 447 um, since the slices leave its lowest rows empty. Its pin
stands in the west row, and the wire to the first flop runs 172 um behind
one repeater (`wire3616/A`, 423 ps of slew against 320 ps at SS after
global route). The routed layout passed the electrical check, but the pin
should stand in the channel between the slice columns or in the east
strip. This was found after the routed run had started and is not fixed.

The chains keep 1,003 top flops each, so chain 6, which runs on through
both chains of `u_slice3`, holds 9,354 stages and the others 5,179 (chain
7, on `olink_clk`, 425). Eight slice chains share seven core-clock ports,
so one port must carry two of them, and no chain may cross into
`olink_clk`. The shortest possible longest chain is therefore 8,351
stages, with chain 6 given no top flops and the 7,021 top flops spread over
chains 0 to 5 (1,170 each). `stitch_scan_chains` cuts each clock's flops
into strips of equal length, so this needs a length per chain there. It is
left with the chain reorder that the shared scan script is taking on.

3. Supply grid
==============

The DRC markers were traced in the floorplan database. pdngen draws the
pads of a via stack as large as the crossing of the two straps that it
joins. Under the 1.6 um M8 straps, the M5 to M8 stacks had M6 pads
0.054 x 1.514 um, and over the slices the M6 to M9 stacks had M7 pads
1.514 x 0.26 um. M6 runs horizontally and M7 vertically, and the deck
limits each layer's width across its direction to 640 nm (M6.W.2, M7.W.2),
so every such pad was a marker. The stacks now take three cut rows from M5
to M8 and three cut columns from M6 to M9. The pads are then 0.26 um on M6
and 0.516 um on M7 across their layers' directions, inside 640 nm and not
an even multiple of the 32 nm minimum width (M6.W.3, M7.W.3). The counts of
the following table were read from the via definitions of each
floorplan database.

================================ ================= ===================
Pad                              First pass        Second pass
================================ ================= ===================
M6 under M8 straps (height)      1.514 um, 3,198   0.26 um, 3,198
M7 over the slices (width)       1.514 um, 3,172   0.516 um, 6,344
================================ ================= ===================

The slices draw their whole current through the stacks from M9 to their
M6 supply pins, which are 0.288 um wide at a pitch of 4.32 um, and the
first run's worst point lay on `u_slice3` (16.1 mV on VSS). M9 now runs at
5.4 um instead of 10.8 um (1.6 um straps of each net), which doubles the
feed points on every slice pin to 6,344 stacks for each net over the four
slices and halves the length of pin that each feeds. Three cut columns,
against about 13 before, leave each stack fewer cuts, so the total number
of cuts into the slices falls, and the drop figure of section 5 is the
check of the trade.

4. Clock tree
=============

4.1 Cause
---------

Most top flops sit behind the 147 clock gates, whose branches hold 8 to
256 flops, and only about 300 core flops are ungated. The tree builder
built the gates and the ungated flops as two trees and matched them with
a chain of 50 delay buffers at the root of the ungated one, and left the
gated branches to spread. On the placed top, stock options gave core flop
arrivals of 446 to 623 ps at SS (placement estimate with M5 clock wires).
Moving each gate to the centre of its flops changed nothing measurable
(445 to 625 ps), and neither did level balancing. The builder's own report
on the first pass gave 400 to 675 ps.

Built as one tree without insertion delay, gates and flops are balanced at
their clock pins, and no delay buffer is inserted. The ungated flops then
arrive at about 240 ps and the gated ones at 380 to 528 ps, since a gate
and its own branch add about 240 ps.

4.2 Fix
-------

The tree is built as one tree, and each leaf whose flops arrive early
against the 90th percentile of the 603 core leaves gets BUFx4 delay
buffers between it and its flops, one a round, so that the gates on the
same leaf net keep their arrival and each buffer stays behind its own
gate. The line buffers' clock buffers hang on the nearest ungated leaf,
and the slices are fed where the tree arrives at the core flops' mean less
the slice's insertion delay, which is read from the slice's slow view as
the middle of its clock tree paths (159.0 and 287.7 ps). The link's port
registers are checked against the core flops' mean after the balance and
get a buffer of their own when over 15 ps early. Leaves are clustered by
16 flops within 40 um, against 24 within 50 um, for the clock pin slew.

The tree stage log of the second pass gives the following.

::

   cts: 603 core leaves from 268.2 to 479.0 ps, target 471.0 ps
   cts: 867 delay buffers in 8 rounds, leaves now 461.1 to 505.5 ps
   cts: 52 link port registers
   cts: port registers, round 0, mean 477.5 ps, 0 early
   cts: u_slice3 fed from clknet_2_3_0_core_clk at 193.1 ps
   cts: u_slice1 fed from clknet_1_1_1_core_clk at 165.1 ps

4.3 Outcome
-----------

The tree's figures are given in the following table, at SS with
placement estimates after the tree stage.

============================ =============== ==========================
Figure                       First pass      Second pass
============================ =============== ==========================
Delay buffers at the root    54              0
Leaf balance buffers         0               867
Core flop arrivals           400 to 675 ps   461 to 506 ps (leaf means)
Mean scan flop arrival       561 ps          461 ps
Hold buffers, tree and route 13,200          11,758
Clock buffers, all kinds     not counted     2,148
Line-buffer clock input      first-level net ungated leaf net
Slice feed net arrival       217 to 234 ps   165 to 193 ps
============================ =============== ==========================

The clock buffers of the second pass are the tree builder's 1,269, the
867 balance buffers (30 of them renamed as ungated leaves) and 12 for the
line buffers and the slices, counted in the tree stage's database. The
first pass's count was not kept.

The hold cells are not reduced as hoped. With ideal clocks only 10 of the
7,446 top scan inputs have less than the 15 ps hold margin in mode shift
(a scratch timing run on the placed database), against 7,557 short
endpoints with the built tree. The scan links join flops of different
leaves, whose clock paths share little, so the 5% early and late derates
on about 470 ps of mostly separate tree make each link short, however well
the leaf means agree. Lower latency would help only in proportion. The
links need the chain reorder by clock-tree leaf, which is due in the shared
clock tree script, and the hold cells of the top should be measured again
once it is in.

The slices are fed too early. The slice feed target takes the mean of all
scan flops, `olink_clk` ones included (460.7 ps), and the nearest
candidate nets arrived 14 to 42 ps ahead of it, so the slices' pins are
clocked at 211 ps where 254 ps was intended (core mean 477.5 ps less
223.3 ps). The tree report shows the worst setup pair as `u_ilv.dr_credit[0]`
(505.8 ps) into `u_slice2` (211.2 ps at its pin). A feed point of its own
at the mean, or a target over core flops only, is left open.

5. Routed run and sign-off
==========================

The best setup of global route was routed once (1,742 s, 0 router
violations after the sixth pass), extracted and streamed. The flow's final
stage, with its own extraction at SS, read -2.5 ps of setup at 0.874 ns
(-13.7 ps at 0.8418 ns, -291 ps in all) and -5.4 ps of hold, with 104,124
cells including fill. `signoff run signoff/salerno_vse.toml --only
timing,clocks,electrical,ir,grid --out build/signoff_partial -j 3` then
gave the figures of the following table, beside the first top run.

=============================== ============================ ===============================
Figure (signoff)                First run                    Second pass
=============================== ============================ ===============================
Setup, func SS                  -42.3 ps (`scan_out[5]`)     -2.4 ps (`in_data[20]`), 7 of
                                                             9,157 endpoints
Output setup, func SS           -42.3 ps                     met
Hold, shift SS / TT / FF        -19.9 / -15.7 / -12.6 ps     +11.9 / +9.2 / -4.5 ps
Hold, func SS / TT / FF         met                          +32.1 / +18.7 / -4.5 ps
Clock pin slew, TT              66.8 ps on 11 pins           68.7 ps on 42 of 7,446 pins
Port register skew, core_clk    48.6 ps                      33.4 ps (`u_fmt`), bar 43.7 ps
Core clock arrival, mean, SS    n/a                          441 ps
Clock skew                      n/a                          110 ps
Electrical                      517 ps on macro_clkbuf_*/A   clean at every corner
Static drop, VSS / VDD          16.1 mV (2.30%) / n/a        3.44 mV (0.49%) / 3.34 mV (0.48%)
Grid                            pass                         pass
=============================== ============================ ===============================

The checks electrical and ir failed only on their pending rows, under which
nothing failed any more, and those rows are removed. The ir check feeds
each net over its block pins on their highest layer, here the 89 VDD and
90 VSS pin shapes on M9, each an ideal supply along its whole strap. A
package's bumps would feed fewer points, and the figure holds only for a
supply spread along every M9 strap. Its worst points now lie on the
line buffers, which the configuration loads with 5 mW each, as listed in
the following table. The slice instances themselves are listed at
0.00 mV in the voltage map, and the cells beside them at up to 0.83 mV.

====== ================================== ================ ==========
Net    Instance                           Place (um)       Drop
====== ================================== ================ ==========
VSS    `u_split.u_depth_line0_0.u_macro`  22.5, 199.2      3.44 mV
VSS    `u_split.u_depth_line1_0.u_macro`  64.8, 199.2      3.27 mV
VSS    `u_split.u_colour_0.u_macro`       22.5, 44.3       3.14 mV
VDD    `u_split.u_depth_line0_0.u_macro`  22.5, 199.2      3.34 mV
VDD    `u_split.u_colour_0.u_macro`       22.5, 44.3       3.20 mV
VDD    cells beside `u_slice0`            111.3, 116.9     0.83 mV
====== ================================== ================ ==========

The remaining misses have plain causes in the new tree.

- The input link's setup miss is the capture registers of `u_fmt`, behind
  their gate, which sign-off clocks 33.4 ps before the core mean at SS
  (`u_fmt.capture_data[21]` at 407.7 ps against 441 ps, inside the
  43.7 ps bar). The budget counts from a reference pin at 475.7 ps with
  the late derate, and the capture clock of `capture_data[20]` reads
  376 ps with the early one, so the 65% input budget leaves -2.4 ps. The
  leaves were balanced on placement estimates with M5 wire resistance,
  and the port-register step, which looked for registers over 15 ps early
  at the tree stage, found none. These registers should be balanced to
  the mean after routing estimates, or placed a little after it.
- The hold miss is the write data of `u_depth_line1_1`, whose clock is at
  336.6 ps at FF against 236.7 ps at its register. The ungated leaves stand
  at the top registers, so the south-row line buffers hang on leaves 100
  to 110 um away, and their clocks come about 100 ps after the flops.
  The first pass clocked the macros ahead of the flops instead.
- The clock pin slew at TT is the output FIFO's entry flops, on gated
  leaves of 16 flops within 40 um, which is not enough on its own.

6. Not run or not checked
=========================

The drc check was started once on the routed GDS, in the background
beside the partial run (`--only drc --out build/signoff_drc -j 2`). At two
windows at a time each window took about 1.4 minutes, so its 245 windows
could not end before the run was stopped, and it gave no verdict. The
53 windows that it had finished were read from their marker databases, and
their markers are given in the following table against the check's list of
rules that stock blocks break too.

============== ======= ================================================
Rule           Markers Places (um)
============== ======= ================================================
M6.W.2, M7.W.2 0       none
GCUT.AUX.1     177     x 98.8 to 477.7, y 29.8 to 222.4; fill and decap
                       cells on the spine where looked at
M4.W.5         24      x 29.2 to 418.1, y 112.7 to 124.6
M2.A.1         8       x 29.2 to 159.6, y 90.5 to 139.8
V1.M2.EN.2     6       x 30.4 to 438.0, y 118.3 to 122.7
M1.A.1         4       x 78.5 to 416.9, y 121.2 to 127.2
M5.W.5         2       x 98.7, y 116.3
============== ======= ================================================

The other 48,587 markers lie in stock rules. Whether the new rules come
from this layout or lay outside the windows of the first run's check was
not found out.

Not run on this layout:
`make port-skew` and `make flat-timing` (both need the flat timing of the
final layouts, which did not fit beside the sign-off runs), the scan flush
and the four-state check, and the sign-off checks outside the partial run
(equiv, rtl, crossings, routing, lvs, power and the rest). The slices'
registers across the boundary were therefore not measured against the
top's launching registers on this layout, and the tree report's pair
above is the only reading of it.

The following were seen and not fixed.

- The scan input pin rule of section 2 puts a chain whose strip starts on
  the spine in the west row.
- The slice feed target counts the `olink_clk` flops and lands about 43 ps
  early (section 4.3).
- The leaf balance is made on placement estimates and is not checked
  again after routing.
- The 867 balance buffers add clock cells and clock power, which the power
  check of this layout did not measure.
- The voltage map gives the slice instances no drop of their own, so the
  drop inside the slices at the top's feed points is not seen there.
