===============================
salerno-vse integration notes
===============================

1. Design
=========

salerno-vse is delivered as one hard block, `salerno_vse`, which contains
four copies of the hard partition `slice`. It is delivered in two
revisions on one layout: the base revision and the ECO revision, which is
the base layout after a timing ECO at higher clock rates. The ports,
registers and reset behaviour are specified in the interface
specification, and the ECO revision in the salerno-vse specification,
section 16. This note gives what chip integration must provide around the
block and the views that it receives.

2. Views
========

The views of both revisions are built by `make handoff` from a clean
checkout, the base part by `make handoff-base` and the ECO part by `make
handoff-eco`. Each level's flow ends with an ECO stage that repairs the last
violations of the routed database, and the base part starts from that
stage's signed-off databases (`build/<level>/eco.odb` with `eco.def`,
`eco.v` and `eco.spef`). The ECO part starts from the last round of the ECO
revision (`build/<level>/rev.odb` with `rev.def`, `rev.v` and `rev.spef`).
Each revision is written to a folder of its own, `build/handoff/base` and
`build/handoff/eco`, with the same file names and a SHA256SUMS list.
The views are listed in the following table.

============================== ================================================================
File                           Contents and source
============================== ================================================================
gds/salerno_vse.gds            Top layout with the slice layouts merged, streamed from the DEF
gds/slice.gds                  Slice layout, streamed from the DEF
lef/slice.lef                  Slice abstract, every occupied layer a full obstruction
lib/slice_slow.lib             Slice timing view at SS, written in a session of its own
lib/slice_typical.lib          Slice timing view at TT
lib/slice_fast.lib             Slice timing view at FF
netlist/salerno_vse.v          Top netlist, the slices as instances of `slice`
netlist/slice.v                Slice netlist
spef/<level>_SS.spef           Parasitics of each level at SS, TT and FF
sdc/<level>_func.sdc           Constraints of mode `func`, the reference pins resolved
sdc/<level>_shift.sdc          Constraints of mode `shift`
============================== ================================================================

The SPEF files are the flow's own extraction (OpenRCX at the final stage,
and at the ECO stage for the ECO revision). The kit has a single
extraction rule set, so the three corner files of a level hold the same
extraction. Sign-off extracts every corner again for its own runs.

The SDC files are written by OpenSTA from the constraints in
`constraints/<level>`, read on the routed database with its parasitics at
all three corners. The port budgets are then fixed to the register clock
pin nearest the mean clock arrival, and the comments with the reason for
each exception remain in the source constraints. The slice timing views
are written from a clock-only constraint file without port drivers,
uncertainty or derates, which the top applies to them.

The make targets that write the ECO revision's slice views and GDS are
given in the following table. The revision's rounds are described in
section 8.

========================== =====================================================================
Target                     Action
========================== =====================================================================
`make abstract-rev-slice`  Slice LEF and Liberty at SS, TT and FF from `build/slice/rev.odb`
`make gds-rev`             GDS of both levels from `rev.def`, the top with the revision's slice
`make handoff-eco`         The ECO revision's views into `build/handoff/eco`
========================== =====================================================================

3. Clocks and resets
====================

The block needs the clocks of the following table. The two functional clocks
are asynchronous to each other.

=========== ============ ============ ==========================================
Clock       Base         ECO          Source
=========== ============ ============ ==========================================
core_clk    1.144 GHz    1.188 GHz    Twice the panel pixel rate
olink_clk   286 MHz      297 MHz      Output link, a quarter of core_clk
scan clock  100 MHz      100 MHz      Tester, on both clock ports in shift mode
=========== ============ ============ ==========================================

The insertion delays and skews of the base layout are given in the
following table, at SS. The clock tree is frozen for the ECO, so the ECO
figures are the figures `clock_latency_ns` and `clock_skew_ns` of each
level's ECO sign-off run, which are not yet made.

=========================================== ============== =========================================
Figure                                      Base           Run record
=========================================== ============== =========================================
Slice clock latency, skew                   263 ps, 69 ps  First whole sign-off runs, section 3
Slice port registers from the mean          14.9 ps        Own checks on the final netlists, section 1
Slice clock pin fed ahead of the top's mean 270 ps         Own checks on the final netlists, section 1
Top flop arrivals, placed, before repair    400 to 675 ps  Slice clock tree, section 4 (mean 578 ps)
Top port registers from the mean            48.6 ps        First whole sign-off runs, section 4
=========================================== ============== =========================================

Both resets are low active, asserted asynchronously and released
synchronously to their own clock. Each pin reaches only the two-stage
synchronizer of its domain, within 874 ps of the pin in both revisions and
with no hold check. Each must be held for at least one cycle of its own
clock, and the clock must run while it is asserted, since every register
resets synchronously. At power-up both must be asserted together for at
least 64 `core_clk` cycles (16 `olink_clk` cycles), so that the crossings
between the domains start from a reset state on both sides.

4. Start-up
===========

After both resets the output side runs the reset timing (3840 x 2160 in
2200 x 2250 clocks). Configuration packets on the input link then load the
registers, and a write to SRCR with IMR set applies them. The output side
applies the first set that it receives after an output-link reset at once and
later sets at the end of a frame. A system that programs a smaller panel
should therefore write the registers, reload at once, wait about 600 core
cycles for the slices to finish their post-reset clear, and then reset the
output link once, so that the new timing applies from the first frame.

5. Port timing budgets
======================

Each budget is the part of the period that lies outside the block, counted
from the mean clock arrival at the block's registers. The budgets of the
top's ports are given in the following table. The minimum delay is 0 on
every port.

========================= =========== ====== ====== ============ ============
Ports                     Clock       Mode   Share  Base         ECO
========================= =========== ====== ====== ============ ============
`in_*` inputs             core_clk    func   65%    568.1 ps     547.2 ps
`in_ready`                core_clk    func   65%    568.1 ps     547.2 ps
`olink_*` outputs         olink_clk   func   40%    1,398.4 ps   1,346.8 ps
`scan_*` [0] to [6]       core_clk    func   30%    262.2 ps     252.5 ps
`scan_*` [7]              olink_clk   func   30%    1,048.8 ps   1,010.1 ps
Every port                by domain   shift  30%    3,000 ps     3,000 ps
========================= =========== ====== ====== ============ ============

The inputs are driven by a BUFx4_ASAP7_75t_L and every output is loaded
with 5 fF. The reset pins and the crossings between the clocks are bounded
at 874 ps without clock latency. The slice's ports take 50% of the core
period on each side (437.0 ps base, 420.9 ps ECO) and its scan ports 30%.
The ECO split of the slice boundary is derived as given in the
specification, section 16.2, and is not yet derived.

6. Scan
=======

Every register is a scan flop, and `scan_en` high selects shift in both
levels. The tester drives both clock ports at the scan period. A chain
stays within one clock domain and never ends on a synchronizer's first
stage. ASAP7's scan flop has only an inverted output, so each link
inverts. The chains are listed in the following table, with their shift
order and the parity of the data at the scan output.

======== =========== ============================================== ============ ======
Chain    Clock       Order, scan input to scan output               Stages       Parity
======== =========== ============================================== ============ ======
0        core_clk    1,003 top core flops, then `u_slice0` chain 0  5,179        1
1        core_clk    1,003 top core flops, then `u_slice0` chain 1  5,178        0
2        core_clk    1,003 top core flops, then `u_slice1` chain 0  5,179        1
3        core_clk    1,003 top core flops, then `u_slice1` chain 1  5,178        0
4        core_clk    1,003 top core flops, then `u_slice2` chain 0  5,179        1
5        core_clk    1,003 top core flops, then `u_slice2` chain 1  5,178        0
6        core_clk    1,003 top core flops, then `u_slice3` chains   9,354        0
                     0 and 1
7        olink_clk   425 output-link flops of the top               425          1
slice 0  core_clk    Slice flops, `scan_in[0]` to `scan_out[0]`     4,176        0
slice 1  core_clk    Slice flops, `scan_in[1]` to `scan_out[1]`     4,175        1
======== =========== ============================================== ============ ======

The lengths and parities are those of the netlist trace of `make
scan-flush-top` on the final netlists of the top's first run and the
slice's second run. Each parity is the length modulo 2, and no chain has a
lockup latch. The ECO keeps the netlist, so the chains are the same in both
revisions.

7. Supply and layers
====================

The supplies are VDD and VSS. The top is a 2:1 rectangle with the input link
on the west edge, the output link on the east edge, and clock, resets and
scan on the south edge. Its signals use M1 to M7, and its grid uses M8 and
M9, with the supply pins on M9, so the parent grid joins it on M9. A slice
routes on M1 to M6 and has its supply pins on M6, which the top reaches from
M9 by via stacks. The macro powers, the power and the static drop are given in
the following table. The drop budget of the block is 3% of the supply,
shared as 2% at the top and 1% in the slices.

========================================= ================ =========================================
Item                                      Budget           Base result
========================================= ================ =========================================
Line-buffer macro (fakeram_256x128)       5.0 mW each      Counted for each instance
Tile macro (fakeregfile_128x64)           3.0 mW each      Counted for each instance
Slice power                                                86.8 mW (First whole sign-off runs, 3)
Top power, slices included                                 417.9 mW (First whole sign-off runs, 4)
Static drop, top                          2%               2.30% on VSS (First whole sign-off runs, 4)
Static drop, slice                        1%               0.48% (First whole sign-off runs, 3)
========================================= ================ =========================================

The macro powers are added to each instance in the power and drop analysis
of sign-off.

8. ECO
======

Each level's flow ends with the ECO stage, flow/common/eco.tcl, which reads
the routed database and sign-off's extraction of it, repairs the last
violations at the base periods and writes `eco.odb` with its DEF, netlist
and parasitics. This is the signed-off base. It is rerun by `make
build/slice/eco.odb` and then `make build/salerno_vse/eco.odb`.

The ECO revision runs the same script in rounds at the revision's periods,
each round on the previous one's database and sign-off's extraction of it,
and its last round is written as `rev.odb` (flow/revision.mk). Its rounds
may resize, swap threshold flavour, buffer and move cells, on at most 4% of
each level's instances in all, with at most 32% SLVT cells afterwards. The
netlist, floorplan, pins, macros and clock tree stay those of the base.

The revision's slice views are written from the slice's last round, and
the top's rounds are timed with them (the flow's setup reads the slice
views with the prefix `rev_` when BLOCK_VIEW_PREFIX is set). The GDS of
both levels follows by `make gds-rev`, and the hand-off by `make
handoff-eco`. The revision is signed off by `signoff run
signoff/slice_eco.toml` and then `signoff run signoff/salerno_vse_eco.toml`,
since the top takes the slice's drc, lvs and verdict from the slice's
revision run in build/signoff/slice_eco. `make signoff` runs all of this
after the base's sign-off, and `make signoff-eco` and `make own-checks-eco`
run the revision's part alone.

The rounds are made by `make rev`. Each round is a stamped stage, so a
round runs again only when its script, its settings or the database it
starts from changes.

9. Known limits
===============

Both levels are signed off in the base revision (record Release run). The
misses that remain are given in the following table.

============ ==========================================================================
Item         Miss
============ ==========================================================================
boundary     Across the slice boundary the capture side's clock arrives on average
             5.2 to 23.5 ps after the launch side's at SS, within the aim of 45 ps,
             but single pairs from the slices reach +70.8 ps at FF (`u_slice2`
             into `u_ilv`), which costs hold margin on those links
slice ECO    Setup -17.5 ps at 0.8418 ns after two rounds, on paths that are SLVT
             over their whole length; the flat timing of the revision misses by the
             same paths
top ECO      Passes every sign-off check at 0.8418 ns but `levels`, which fails
             with the slice revision
============ ==========================================================================

The top is timed at sign-off by the slice's Liberty view, so its slack
leaves out the paths inside the slices, and only the flat timing joins
both levels.
