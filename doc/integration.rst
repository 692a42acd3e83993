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
lef/salerno_vse.lef            Top abstract, M1 to M9 full obstructions, supply pins on M9
lef/slice.lef                  Slice abstract, every occupied layer a full obstruction
lib/salerno_vse_slow.lib       Top timing view at SS, written in a session of its own
lib/salerno_vse_typical.lib    Top timing view at TT
lib/salerno_vse_fast.lib       Top timing view at FF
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
each exception remain in the source constraints. The timing views of
both levels are written from clock-only constraint files without port
drivers, uncertainty or derates, which the parent applies to them. The
top's views are described in section 3.

The make targets that write the views and GDS outside the hand-off folders
are given in the following table. The revision's rounds are described in
section 9.

========================== =====================================================================
Target                     Action
========================== =====================================================================
`make abstract-top`        Top LEF and Liberty at SS, TT and FF from `build/salerno_vse/eco.odb`
`make abstract-rev-slice`  Slice LEF and Liberty at SS, TT and FF from `build/slice/rev.odb`
`make abstract-rev-top`    Top LEF and Liberty from `build/salerno_vse/rev.odb` and the
                           revision's slice views
`make gds-rev`             GDS of both levels from `rev.def`, the top with the revision's slice
`make handoff-eco`         The ECO revision's views into `build/handoff/eco`
========================== =====================================================================

3. Top views
============

3.1 Abstract
------------

The top's abstract is written by `write_abstract_lef -bloat_occupied_layers`
in OpenROAD from the signed-off database of its revision. The top's signals
use M1 to M7 and its grid uses M8 and M9, so every routing layer becomes a
full obstruction and the parent reaches the block at its pins alone. The
abstract holds the items of the following table.

================ ==============================================================
Item             Value
================ ==============================================================
Class and size   BLOCK, 487.08 x 243.54 um (the die of the floorplan)
West edge, M4    53 pins: the input link and `in_ready`
East edge, M4    52 pins: the output link and `olink_clk`
South edge, M5   20 pins: `core_clk`, both resets and the scan ports
Supply pins, M9  VDD in 89 stripes and VSS in 90, each 1.6 um wide at a 5.4 um
                 pitch per net, from y = 2.151 to 241.389 um
Obstructions     M1 to M9 and the threshold layers, x = 0 to 487.08 um,
                 y = 0 to 241.817 um
================ ==============================================================

Every one of the 125 ports is a pin on the die edge. The obstructions end at
the highest shape of the block, so a strip of 1.72 um along the north edge is
open on every layer. The supply pins lie inside the M9 obstruction, as the
slice's M6 pins lie inside its own abstract, which the top's grid joins by
via stacks (section 8). The ECO revision keeps the floorplan and pins, and
its abstract is the same file as the base's.

3.2 Timing views
----------------

The timing views are written by `write_timing_model` in OpenSTA at SS, TT
and FF. Each corner is written in an OpenROAD session of its own, because
with several corners loaded every view takes the slow corner's clock to
output, which would hide a hold miss at FF. A session reads the revision's
signed-off database with the flow's extraction of it (`eco.spef` or
`rev.spef`), the slice LEF and the slice Liberty of the same revision and
corner, and `constraints/salerno_vse/view.sdc` with propagated clocks.

The view constraints declare both clocks and load every output with 5 fF.
They leave out the port drivers, the uncertainty and the derates, which the
chip applies. A driver on the clock port would be counted into every arc
(about 25 ps in ASAP7). Both revisions use the base periods, because no arc
depends on the period. A slow view of the ECO revision written at the ECO
periods differed from the one at the base periods in a single rounding
digit.

The views are functional. `scan_en` is held at 0 and the scan inputs of the
flops are not checked, so `scan_en` and `scan_in` carry no arcs. Each reset
reaches only the first stage of its synchronizer, so the resets keep their
setup arcs and have no hold arcs. The arcs of each view are listed in the
following table.

================ ========== ================================================ ======
Arc              Clock      Ports                                            Count
================ ========== ================================================ ======
Setup and hold   core_clk   `in_data`, `in_valid`, `in_sof`, `in_eol`,       52
                            `in_cfg`
Setup            core_clk   `core_rst_n`                                     1
Setup            olink_clk  `olink_rst_n`                                    1
Clock to output  core_clk   `in_ready`, `scan_out[0]` to `scan_out[6]`       8
Clock to output  olink_clk  `olink_pix0`, `olink_pix1`, `olink_hsync`,       52
                            `olink_vsync`, `olink_de`, `scan_out[7]`
Insertion delay  own clock  `core_clk` and `olink_clk`, minimum and maximum  2 each
None                        `scan_en`, `scan_in`, VDD and VSS
================ ========== ================================================ ======

The setup and hold figures are single values that do not depend on the
input slew, and the clock-to-output tables depend on the load alone. The
main figures of the base views are given in the following table, in ps
from the edge at the block's clock pin, for a load of 5 fF. A setup figure
below zero means that data may arrive after the edge.

=================================== ================ ================ ================
Figure                              SS               TT               FF
=================================== ================ ================ ================
`core_clk` insertion delay          349.3 to 516.2   275.7 to 433.3   233.9 to 384.5
`olink_clk` insertion delay         72.4 to 197.7    56.5 to 149.2    47.3 to 122.5
Input link setup, worst             -230.5           -195.1           -171.2
Input link hold, worst              290.4            234.5            201.9
`core_rst_n` setup                  -309.0           -243.8           -207.0
`olink_rst_n` setup                 25.2             13.7             6.7
`in_ready` clock to output          627.0            461.0            366.6
`scan_out[0]` to `[6]`, longest     778.8            599.2            498.0
Output link clock to output         233.5 to 272.6   170.3 to 194.8   133.0 to 150.5
`scan_out[7]` clock to output       279.9            212.6            173.7
=================================== ================ ================ ================

Every clock-to-output arc of both revisions is shorter at TT than at SS and
shorter at FF than at TT. The ECO revision's views differ from the base's
at the input link alone, where its round swapped cells to faster
thresholds. Its setup figures there are -240.1, -200.3 and -173.4 ps and its
hold figures 293.9, 236.9 and 204.2 ps. Its clock-to-output figures lie
within 0.3 ps of the base's.

3.3 Port timing against sign-off
--------------------------------

The views count from the clock pin, while the budgets of section 6 count
from the register clock pin nearest the mean arrival, which sign-off picks
at each corner. To relate the two, the release 1.0 run's top databases were
timed in OpenSTA sessions outside the make targets, with the view
constraints, the budgets of mode `func` and the reference pins of the
sign-off runs. The sessions then added the BUFx4 driver, the derates and the
uncertainty of the sign-off constraints. With these added, every figure of
the following table equals the one of the top's sign-off run (Release 1.0 run
record, section 4), at SS and FF and in both revisions. The table gives the worst
slack of each port group of the base in ps.

============== ====== ====== ================= ===========
Ports          Check  Corner View constraints  Sign-off
============== ====== ====== ================= ===========
Input link     setup  SS     95.2              11.1
Input link     hold   FF     78.6              41.2
`in_ready`     setup  SS     110.1             74.0
`in_ready`     hold   FF     76.5              64.6
Output link    setup  SS     2,006.3           1,896.8
Output link    hold   FF     23.5              14.3
============== ====== ====== ================= ===========

On the input link at SS the driver takes 5.6 ps, the derates 52.3 ps and the
setup uncertainty 26.2 ps, which leaves the +11.1 ps of the top's worst
setup path in sign-off (`in_data[3]`). Without derates the reference
register's clock arrives 441.3 ps after the `core_clk` pin at SS, so the
568.1 ps budget ends 135.4 ps after the next edge at the pin, where the slow
view accepts data up to 230.5 ps after it. At the ECO budgets the revision's input link has
93.5 ps with the view constraints and +11.1 ps with those of sign-off, the
figure of its own sign-off run.

3.4 What the views leave out
----------------------------

`write_timing_model` keeps only the paths that start or end at a port. Every
register-to-register path of the top is left out, including the paths
between the top and the slices and the crossings between the clocks. A
slice enters the views only through its own Liberty view, which holds the
slice's port arcs alone, so a path inside a slice counts only through the
slice's insertion delay and where it reaches a top port (`scan_out[0]` to
`scan_out[6]`). The worst setup slack of the flat timing at func SS,
+6.0 ps (Release 1.2 run record, section 4), lies 0.9 ps below the top's own
and on a register-to-register path, so the views have no counterpart to it. What the views leave out is
listed in the following table with the view or run that covers it.

================================== =================================================
Left out                           Covered by
================================== =================================================
Register-to-register paths         The top's sign-off, and the flat timing with the
                                   slices' netlists (`make flat-timing`)
Mode `shift`                       Netlists, SPEF and shift SDC of the hand-off
Port drivers, uncertainty, derates The chip's constraints, with the budgets of
                                   section 6
Line-buffer macro derate (10%)     The chip's constraints, since these macros have
                                   a typical view only
Die area                           The abstract (the Liberty area of 57,147.8 um2
                                   is not the die)
Power                              Section 8
================================== =================================================

The top's views of both revisions were written with the commands of `make
abstract-top` and `make abstract-rev-top` from the release 1.0 run's
databases, and the figures of sections 3.2 and 3.3 come from them. The
release 1.2 run laid out both levels anew from the RTL of the reset and
reload mends and built the views with `make handoff` into both hand-off
folders (Release 1.2 run record, section 5). Its views were not timed
against sign-off as in section 3.3, so the figures of sections 3.2 and 3.3
are those of the release 1.0 layout, not of the release 1.2 views.

4. Clocks and resets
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

The block takes one input pixel every two core cycles when the source sends
its lines at the panel's line rate and `olink_clk` runs at exactly a quarter
of `core_clk`. A line whose width modulo 256 lies between 1 and 219 must be
followed by the horizontal blanking that the specification, section 9.1,
gives for that width, because the next line waits for the drain of the
line before. With less blanking the input falls further behind the panel at
every line start. Lines of 3840 pixels need no such blanking.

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
with no hold check. Each must be held for at least two cycles of its own
clock, because a pulse of one cycle gives a single sampling edge, which can
fall in the setup or hold window of the first stage and miss the reset. The
clock must run while a reset is asserted, since every register resets
synchronously. At power-up both must be asserted together for at
least 64 `core_clk` cycles (16 `olink_clk` cycles), so that the crossings
between the domains start from a reset state on both sides.

5. Start-up
===========

After both resets the output side runs the reset timing (3840 x 2160 in
2200 x 2250 clocks). Configuration packets on the input link then load the
registers, and a write to SRCR with IMR set applies them. The output side
applies the first set that it receives after an output-link reset at once and
later sets at the end of a frame. A system that programs a smaller panel
should therefore write the registers, reload at once, wait about 600 core
cycles for the slices to finish their post-reset clear, and then reset the
output link once, so that the new timing applies from the first frame.

6. Port timing budgets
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

7. Scan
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
0        core_clk    1,005 top core flops, then `u_slice0` chain 0  5,181        1
1        core_clk    1,005 top core flops, then `u_slice0` chain 1  5,180        0
2        core_clk    1,005 top core flops, then `u_slice1` chain 0  5,181        1
3        core_clk    1,005 top core flops, then `u_slice1` chain 1  5,180        0
4        core_clk    1,005 top core flops, then `u_slice2` chain 0  5,181        1
5        core_clk    1,005 top core flops, then `u_slice2` chain 1  5,180        0
6        core_clk    1,005 top core flops, then `u_slice3` chains   9,356        0
                     0 and 1
7        olink_clk   426 output-link flops of the top               426          0
slice 0  core_clk    Slice flops, `scan_in[0]` to `scan_out[0]`     4,176        0
slice 1  core_clk    Slice flops, `scan_in[1]` to `scan_out[1]`     4,175        1
======== =========== ============================================== ============ ======

The lengths and parities are those of the netlist trace of `make
scan-flush-top` on the eco netlists of the release 1.2 run. Each parity is the length modulo 2, and no chain has a
lockup latch. The ECO keeps the netlist, so the chains are the same in both
revisions.

8. Supply and layers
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

9. ECO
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
views with the prefix `rev_` when BLOCK_VIEW_PREFIX is set). The top's own
revision views are written from `rev.odb` with those slice views. The GDS of
both levels follows by `make gds-rev`, and the hand-off by `make
handoff-eco`. The revision is signed off by `signoff run
signoff/slice_eco.toml` and then `signoff run signoff/salerno_vse_eco.toml`,
since the top takes the slice's drc, lvs and verdict from the slice's
revision run in build/signoff/slice_eco. `make signoff` runs all of this
after the base's sign-off, and `make signoff-eco` and `make own-checks-eco`
run the revision's part alone.

The rounds are made by `make rev`. Each round is a stamped stage, so a
round runs again only when its script, its settings, the database it
starts from or the parasitics it reads change. A SPEF file is compared
without its date line, and a sign-off report not at all, so a sign-off run
made again on the same layout leaves the rounds as they are.

10. Known limits
================

Both levels are signed off in the base revision and in the ECO revision
(Release 1.2 run record, and the record Clock coupling in the slice
revision for the revision's rounds). The miss that remains is given in the
following table.

============ ==========================================================================
Item         Miss
============ ==========================================================================
boundary     Across the slice boundary the capture side's clock arrives on average
             -39.1 to +27.4 ps after the launch side's, SS to FF, within the aim of
             45 ps, but single pairs reach +60.0 ps from `u_slice0` and -48.7 ps
             into `u_slice3` at FF, which costs hold margin on the first and setup
             margin on the second
============ ==========================================================================

The top is timed at sign-off by the slice's Liberty view, so its slack
leaves out the paths inside the slices, and only the flat timing joins
both levels.
