=========================================
First whole sign-off runs
=========================================

1. Slice, first run
===================

The first whole `signoff run signoff/slice.toml` ran on the routed slice of
RTL commit 775f9bb with the clock tree of runs/clock_tree.rst. Of its 35
checks, every check that ran passed its own items except the four of the
following table. The other failures were pending rows under which nothing
failed any more.

============ ======================================================================
Check        Miss
============ ======================================================================
gatesim      Every run fails at time zero on `a_reserve_range` of `split_issue`
slack        hold/shift/FF -0.8 ps, one scan input of 25,823 endpoints
electrical   16 flop inputs at a 3.3 ns slew, and 3 ports with no buffer
record       No row in runs/signoff.csv yet
============ ======================================================================

The main figures of the run are given in the following table.

============================== ================
Figure                         Value
============================== ================
Setup slack, func, SS          +2.3 ps
Hold slack, func, FF           +0.1 ps
Hold slack, shift, FF          -0.8 ps
Clock latency, skew (SS)       257 ps, 64 ps
Port register skew             40 ps
Placed cells                   62,769
Utilization                    59.4%
Router violations              0
DRC violations                 0 (25,185 stock markers not judged)
Static IR drop                 0.47% (3.3 mV)
Power                          86.7 mW (74.3 mW in the tile macros)
Mutants caught                 86.7% and 100%
============================== ================

2. Causes and fixes
===================

The netlist runs of gatesim start from random state. A unit's own reset
comes from the reset tree, so it can read inactive for the first few
cycles, before the reset pins have passed the tree, and the assertion saw
an arbitrary reservation count. The testbench now turns the assertions off
at time zero and on 32 core cycles after both resets are released. A
gatesim run on the same layout then passed every run.

The slow inputs were 16 flops whose D synthesis ties low. Yosys maps every
constant to one tie cell, and that cell drove wires across the whole slice.
Placement repair now gives each load a tie cell of its own beside it.
`slice_id` reached logic straight from its pins and the last flop of chain 1
drove `scan_out[1]` directly. Repair now puts a buffer on every port whose
net has no lone buffer (174 at the slice).

The hold miss was a scan link that global route had left at +0.3 ps. The
global route stage now repairs hold in mode shift and then in mode func,
with a margin of 5 ps.

3. Slice, second run
====================

The second whole run ran on the slice rebuilt from placement repair with the
fixes above (flow of commit 39e264c), and with `--record`, which wrote
runs/signoff.csv. It passed 25 checks and failed two, as listed in the
following table.

============ ======================================================================
Check        Miss
============ ======================================================================
slack        hold/shift/FF -1.1 ps, two scan inputs in `bank_pipe`
clocks       Clock pin slew 62.2 ps at TT on 8 pins of one leaf net, against 60 ps
============ ======================================================================

The main figures of both runs are compared in the following table.

============================== ================ ================
Figure                         First run        Second run
============================== ================ ================
Setup slack, func, SS          +2.3 ps          +9.6 ps
Hold slack, func, FF           +0.1 ps          +1.1 ps
Hold slack, shift, FF          -0.8 ps          -1.1 ps
Clock latency, skew (SS)       257 ps, 64 ps    263 ps, 69 ps
Port register skew             40 ps            37 ps
Clock pin slew (TT)            59.8 ps          62.2 ps
Placed cells                   62,769           64,151
Utilization                    59.4%            59.8%
Router and DRC violations      0 and 0          0 and 0
Static IR drop                 0.47%            0.48%
Power                          86.7 mW          86.8 mW
============================== ================ ================

The flow's own extraction read hold +1.3 ps in mode func at the end of the
route and does not time mode shift there, so both misses were found by
sign-off alone. A hold and clock-slew ECO on the routed database was tried:
it repaired the shift-mode links with 6 delay cells and resized 14 clock
buffers, but the incremental detailed route then stopped with connectivity
breaks on 767 nets after the wires of the 268 touched nets had been
removed, so no ECO stage is part of the flow yet and the misses stand in
signoff/pending.

4. Top, first run
=================

The first whole `signoff run signoff/salerno_vse.toml` ran on the routed top
of the same RTL and flow, with the slice views and GDS of the slice's second
run, and with `--record`. Setup at 0.874 ns misses on one output path and
hold in mode shift on the output FIFO's scan links. The misses of the run
are given in the following table, and the pending list carries each of
them.

============ =========================================================================
Check        Miss
============ =========================================================================
slack        output_setup/func/SS -42.3 ps at `scan_out[5]` from `u_slice2`; hold in
             mode shift -19.9 ps (SS), -15.7 ps (TT) and -12.6 ps (FF) on 86 to 114
             scan links of the output FIFO
clocks       Port register skew 48.6 ps against 43.7 ps at SS; clock pin slew
             66.8 ps at TT on 11 output FIFO flops
electrical   Slew of 517 ps at SS on the inputs of the line buffers' clock buffers,
             which hang on first-level clock nets across the west region
equiv, rtl   The 8 slice scan inputs, rewired by the chains after synthesis; in rtl
             also 30 `u_ilv.fifo_head` registers whose next states stay undecided
ir           Static drop on VSS 2.30% (16.1 mV) at `u_slice3` against 2%
drc          1,404 markers of M6.W.2 and 340 of M7.W.2 (widths over 640 nm) in the
             245 windows of 1,225 that the deck ran on, in the east region
levels       The slice's own run is not PASS
============ =========================================================================

The bench, coverage, mutants, gate-level simulation of the synthesized and
final netlists, crossings (with the eight schemes of signoff/salerno_vse.toml),
placement, macros, grid, routing (0 router violations), LVS, corners,
parasitics, power (417.9 mW) and the timing constraint checks passed their
own items. Mutants were caught at 100% and 100%.

The `scan_out[5]` path crosses the die from the slice's south edge to its
pin in a wire that placement repair left behind the port buffer. The tree
stage now puts a second buffer at each far pin, which repair then reaches,
but 42 ps remain. The scan-link hold misses follow from the spread of the
top's tree (runs/clock_tree.rst, section 4), after 13,200 delay cells.
The line buffers' clock buffers hang on first-level nets of the clock
gates' tree, whose drivers stand far from the west region at the top.
The DRC markers lie on M6 and M7, which carry no supply straps at the top,
so they are most likely the pads of the supply via stacks from the M5
straps to the 1.6 um M8 straps, which the grid builder draws as wide as the
strap they meet. This was not traced further in this pass.
