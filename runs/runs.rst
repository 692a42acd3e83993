==================
salerno-vse runs
==================

1. Run table
============

Each row is one run of a level through the flow, timed at the slow corner
(SS, 0.63 V, 100 C) with 5% derates early and late, ideal clocks and the
base setup uncertainty of 26.2 ps. Every flop is a scan flop. Slack is given
at the base period (0.874 ns) and at the ECO period (0.8418 ns). Hold is not
judged before the clock tree, and DRC not before detailed routing, so those
columns are empty. The runs were made on the RTL of commit 6b27fd1 with the
flow of commit f5a6411, and the rows marked (2) on the RTL of commit 76df91f,
which adds a slice-number register copy per layer in `disparity`. The top
rows marked (2) were placed against the views of that slice run.

The following table lists the runs.

============ ========= ============ =========== ============ ====== ========= ===== ============ ======
Level        Stage     WNS 0.874 ns WNS 0.8418  TNS 0.8418   Hold   Overflow  DRC   Area (um2)   SLVT
============ ========= ============ =========== ============ ====== ========= ===== ============ ======
slice        detail    +20.9 ps     -11.3 ps    -112 ps      n/a    n/a       n/a   9,887        12.5%
slice        groute    -9.5 ps      -41.7 ps    -4,348 ps    n/a    0         n/a   9,887        12.5%
slice (2)    detail    +26.2 ps     -6.0 ps     -42 ps       n/a    n/a       n/a   9,796        11.9%
slice (2)    groute    -5.9 ps      -38.1 ps    -5,103 ps    n/a    0         n/a   9,796        11.9%
salerno_vse  detail    +101.2 ps    +89.9 ps    0            n/a    n/a       n/a   92,539       14.7%
salerno_vse  groute    +97.4 ps     +86.2 ps    0            n/a    0         n/a   92,539       14.7%
top (2)      detail    +80.6 ps     +48.4 ps    0            n/a    n/a       n/a   92,539       14.1%
top (2)      groute    +74.9 ps     +42.7 ps    0            n/a    0         n/a   92,539       14.1%
============ ========= ============ =========== ============ ====== ========= ===== ============ ======

Area is the standard-cell and macro area of the level over its core: the
slice core is 52.5% full at the start and 53% after repair, and the top core
79% full with the four slice blocks counted as macros. The SLVT share counts
cells. Slack at global route uses the router's estimated parasitics.

The first full pass, on the frozen RTL of commit 775f9bb, took both levels
through the clock tree, routing and extraction with the flow of commit
39e264c. Its stage summaries are given in the following table, timed by the
flow at the slow corner, and after the tree with propagated clocks. Hold is
the fast corner in mode func, and the final row of each level uses the
flow's own extraction. Cells count repair, hold and clock buffers, and at
the final stage fill and decap cells too.

============ ========= ============ =========== ============ ======== ========= ========
Level        Stage     WNS 0.874 ns WNS 0.8418  TNS 0.8418   Hold     Overflow  Cells
============ ========= ============ =========== ============ ======== ========= ========
slice        detail    +25.8 ps     -6.4 ps     -73 ps       +10.9 ps n/a       51,692
slice        cts       -16.7 ps     -48.9 ps    -3,517 ps    +15.0 ps n/a       63,929
slice        groute    -5.5 ps      -37.7 ps    -8,538 ps    +5.0 ps  0         64,151
slice        final     +9.6 ps      -22.6 ps    -1,813 ps    +1.3 ps  n/a       102,301
slice (3)    cts       -13.7 ps     -45.9 ps    -3,868 ps    +15.0 ps n/a       54,501
slice (3)    groute    -0.6 ps      -32.8 ps    -7,355 ps    +12.2 ps 0         54,533
slice (3)    final     +9.5 ps      -22.7 ps    -1,740 ps    +5.8 ps  n/a       95,626
salerno_vse  detail    -130.1 ps    -152.7 ps   -426 ps      +11.4 ps n/a       20,081
salerno_vse  cts       +12.4 ps     -19.8 ps    -38 ps       +15.0 ps n/a       34,354
salerno_vse  groute    -19.3 ps     -41.8 ps    -893 ps      +5.1 ps  0         34,642
top (3)      detail    +75.2 ps     +63.9 ps    0            +11.4 ps n/a       20,057
top (3)      cts       +16.8 ps     -1.3 ps     -1 ps        +15.0 ps n/a       33,966
top (3)      groute    +1.2 ps      -31.0 ps    -110 ps      +5.4 ps  0         33,980
top (3)      final     -2.5 ps      -13.7 ps    -291 ps      -5.4 ps  n/a       104,124
============ ========= ============ =========== ============ ======== ========= ========

The rows marked (3) rebuild the slice from the same placement with the
clock tree and scan order of the record Slice clock tree and scan order,
with the flow of commit 351844d.

The top's placed slack was set by the scan outputs of the slices, whose
wires to the pins were unbuffered until the tree stage (runs/clock_tree.rst,
section 4). Sign-off figures of the same layouts are in
runs/first_signoff.rst.

The rows marked (3) are the top's second pass on the same RTL and slice
views, with the scan pins, grid and clock tree of runs/top_closure.rst
(flow of commit b55eac2). Its hold column is the flow's figure over SS and
FF in both modes.

The ECO stage's first run on the slice (runs/eco_stage.rst) is given in
the following table, timed with sign-off's parasitics of each database, at
SS for setup. Hold is the worst of both modes at FF.

============ ========= ============ =========== ============ ======== ========= ========
Level        Stage     WNS 0.874 ns WNS 0.8418  TNS 0.8418   Hold     Overflow  Cells
============ ========= ============ =========== ============ ======== ========= ========
slice        final     +9.6 ps      -22.6 ps    -1,813 ps    -1.1 ps  n/a       67,902
slice        eco       +9.6 ps      -22.6 ps    -1,792 ps    -3.8 ps  n/a       67,970
============ ========= ============ =========== ============ ======== ========= ========

Cells count every instance except fill and decap cells, with taps and macros.

The closure pass (runs/closure_signoff.rst) built slice B with the flow of
commit ef5676e, repaired its last setup miss with the ECO stage, and built
the top on the new RTL and slice B's views with the flow of commit 7a657e2.
Its stage summaries are given in the following table, timed by the flow at
SS with propagated clocks, with the flow's own extraction at the final
stage. The ECO row gives sign-off's figures of the ECO database.

============ ========= ============ =========== ============ ======== ========= ========
Level        Stage     WNS 0.874 ns WNS 0.8418  TNS 0.8418   Hold     Overflow  Cells
============ ========= ============ =========== ============ ======== ========= ========
slice B      cts       -13.7 ps     -45.9 ps    -3,730 ps    +15.0 ps n/a       54,508
slice B      groute    -1.0 ps      -33.2 ps    -7,345 ps    +16.0 ps 0         55,115
slice B      final     -1.2 ps      -33.4 ps    -1,759 ps    +8.9 ps  n/a       55,115
slice B      eco       +9.5 ps      n/a         n/a          +7.7 ps  n/a       55,115
top (4)      detail    +78.8 ps     +67.5 ps    0            +11.4 ps n/a       22,598
top (4)      cts       +23.9 ps     -8.3 ps     -13 ps       +15.0 ps n/a       28,964
top (4)      groute    -1.5 ps      -33.7 ps    -181 ps      +14.8 ps 0         29,713
top (4)      final     +6.6 ps      -25.6 ps    -29 ps       -8.2 ps  n/a       29,713
============ ========= ============ =========== ============ ======== ========= ========

Cells count placed cells without fill, taps and macros. Sign-off read
+6.6 ps of setup and -8.2 ps of hold on the top's final database, and DRC 0
beyond the stock classes.

The clean build (runs/clean_build.rst) built both levels by make from an
empty build folder. Its slice stages are those of slice B above, and its
top stages, with the flow of commit 808f3b6 and the eco stage of commit
3e27ae0, are given in the following table, timed as above. The eco row
gives sign-off's figures of the eco database.

============ ========= ============ =========== ============ ======== ========= ========
Level        Stage     WNS 0.874 ns WNS 0.8418  TNS 0.8418   Hold     Overflow  Cells
============ ========= ============ =========== ============ ======== ========= ========
top (5)      detail    +77.6 ps     +66.3 ps    0            +11.4 ps n/a       22,602
top (5)      cts       +10.9 ps     -21.3 ps    -431 ps      +15.0 ps n/a       29,969
top (5)      groute    0.0 ps       -32.2 ps    -648 ps      +16.1 ps 0         30,838
top (5)      final     +10.4 ps     -6.8 ps     -44 ps       -3.0 ps  n/a       30,838
top (5)      eco       +12.9 ps     -6.8 ps     -42 ps       +6.1 ps  n/a       30,849
============ ========= ============ =========== ============ ======== ========= ========

The ECO revision's rounds on the slice (run record ECO revision of the
slice at 1.188 GHz) are given in the following table, each database timed
with sign-off's parasitics of it at SS for setup. Hold is the worst of both
modes at FF. The round 5 row is the database that sign-off judged, which
is open on setup alone among the timing checks.

============ ========= ============ =========== ============ ======== ========= ========
Level        Stage     WNS 0.874 ns WNS 0.8418  TNS 0.8418   Hold     Overflow  Cells
============ ========= ============ =========== ============ ======== ========= ========
slice        eco       +9.5 ps      -22.7 ps    -1,507 ps    +7.7 ps  n/a       55,115
slice        rev1      +15.1 ps     -17.1 ps    -326 ps      +7.7 ps  n/a       55,115
slice        rev2      +14.7 ps     -17.5 ps    -278 ps      +7.7 ps  n/a       55,119
slice        rev3      +19.3 ps     -12.9 ps    -141 ps      +7.7 ps  n/a       55,123
slice        rev4      +23.2 ps     -9.0 ps     -17 ps       +7.7 ps  n/a       55,124
slice        rev5      +25.5 ps     -6.7 ps     -8 ps        +7.7 ps  n/a       55,125
============ ========= ============ =========== ============ ======== ========= ========

The release 1.1 run (runs/release_1_1.rst) built these rounds again by one
call of make from an empty build folder. Its sizing sessions read round 3
at -12.9 ps (TNS -140.7 ps) and round 4 at -9.0 ps (TNS -16.8 ps) on
sign-off's extraction, and its sign-off run of round 5 read -6.7 ps
(-6.688 ps), as in the table; the other rounds' figures of that run were
not read.

The release 1.2 run (runs/release.rst) laid out the RTL of the reset and
reload mends (specification, section 15, items C8 to C10) from an empty build
folder and ran the five rounds on it, without the named nets of the earlier
layout. Each round's result is given in the following table, timed at SS on
sign-off's extraction of it, the base and round 1 by the next round, rounds
2 to 4 by flow/common/eco_timing.tcl after the run, and the last by the
revision's sign-off run. Hold is the worst of both modes at FF. (The next
round's own reading of rounds 2 to 4 already holds its register swaps or
sizes, which are applied before it times the database.)

============ ========== ============ ============ ======== =============================================
Level        Database   WNS 0.8418   TNS 0.8418   Hold     Changes
============ ========== ============ ============ ======== =============================================
slice        eco        -22.1 ps     -904.0 ps    +8.8 ps  Base, signed off at +10.1 ps (0.874 ns)
slice        rev1       -6.4 ps      -11.7 ps     +8.8 ps  677 threshold swaps
slice        rev2       +0.2 ps      0            +8.8 ps  28 resized, 23 swapped, 3 clones, 10 moved
slice        rev3       +5.0 ps      0            +8.8 ps  13 registers swapped to SLVT
slice        rev4       +9.2 ps      0            +8.8 ps  9 sizes from sign-off's parasitics
slice        rev5       +10.1 ps     0            +8.8 ps  1 size; signed off at +10.1 ps (0.8418 ns)
============ ========== ============ ============ ======== =============================================

2. Run records
==============

The records of the runs that decided something are listed in the following
table.

=============================== ===============================================================
Record                          Decision
=============================== ===============================================================
bench_first_runs.rst            Case preamble waits for the post-reset clear before the
                                output-link reset
throughput.rst                  Start hold moved to the first line's back porch; input rate
                                counted per line from its slot at four widths, 1.99 cycles per
                                pixel; line-start wait with the panel pacing the output
mutants.rst                     Four survivors answered by a protocol case and a bound on
                                output-side sets
trial_placement.rst             Placed timing of both levels at 0.8418 ns, cell counts and
                                views per slice
congestion.rst                  Interleaver fenced into an east strip; top overflow from 24
                                to 0
clock_tree.rst                  Tile macros and slices on buffers of their own; top tree
                                by arrival target
first_signoff.rst               First whole sign-off runs of both levels, misses and fixes
own_checks.rst                  Scan flush, four-state reset, flat timing, skew, Vt mix and
                                utilization on the final layouts
top_closure.rst                 Scan outputs under their slices, legal supply via pads and M9
                                at 5.4 um, one top tree with balanced leaves
eco_stage.rst                   ECO stage on the routed slice: extraction ahead of the router
                                broke 767 nets; 0 opens, slew met, hold at FF -3.8 ps
eco_configuration.rst           ECO periods held by goals; base layouts timed at the ECO
                                periods; base hand-off built
closure_signoff.rst             Slice signed off on its ECO database; top misses hold at the
                                slice inputs and clock slew in the output FIFO
slice_closure.rst               Slice clock gates cloned to their loads, tree built on the port
                                net alone, scan chains ordered by clock leaf
clean_build.rst                 Both levels by make from an empty build folder; top tree copies
                                far sinks' buffers, eco stage buffers hold endpoints; top
                                signed off, flat setup -1.0 ps
eco.rst                         ECO revision of the slice: threshold swaps, sizing and
                                cloning, register swaps and isolation, then sizes chosen on
                                sign-off's parasitics; -6.7 ps at 0.8418 ns on 3 endpoints,
                                1.913% of the cells touched
release_1_0.rst                 Release 1.0 run at 8bded43: both revisions by one call of make from
                                an empty build folder; base signed off at both levels, flat
                                timing met; ECO revision fails on the slice only; hand-off
release_1_1.rst                 Release 1.1 run at ab1802c: both revisions and all five slice
                                rounds by one call of make from an empty build folder; base
                                signed off, revision open on the slice's -6.7 ps; 4 open,
                                0 failed; hand-off with the top's views
release.rst                     Release 1.2 run at 2c8c071: the RTL of the reset and reload
                                mends laid out anew; base and revision signed off at both
                                levels
clock_coupling.rst              Rounds keep the wires of nets beside clock wires; revision
                                made again on the release 1.2 base, worst clock arrival
                                change +0.245 ps, signed off at both levels
=============================== ===============================================================

runs/signoff.csv is written by `signoff run --record` and holds the main
figures of the recorded runs, against which the check record compares.
