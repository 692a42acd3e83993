=========================================
Slice clock tree and scan order
=========================================

1. Tree
=======

The slice's register tree is built from the floorplan's clock gates. Each
of the 105 clock gates is cloned until no copy drives more than 12 flops,
and each copy (ICGx5) is placed at the centre of its own flops. The 752
flops that no gate drives get a BUFx6f for each group of at most 12. The
tree builder then runs on the clock port's net alone, with the 942 gates
and the 64 buffers as its sinks, so the gates' nets get no tree of their
own and no delay chain balances them. Leaf buffers (BUFx12f) take at most
8 gate clock pins within 30 um. The 11 leaf buffers whose output arrives
more than 6 ps ahead of the mean take BUFx8 instead, and the tile macros
hang on buffers of their own beside their clock pins, fed from the tree's
third level. Every flop then lies six cells below the port, as listed in
the following table.

====== ================================== =================================
Level  Cells                              Load
====== ================================== =================================
1      clkbuf_0, BUFx12f                  2 first-level buffers
2      clkbuf_1_*, BUFx12f (2)            4 third-level buffers each
3      clkbuf_3_*, BUFx12f (8)            2 fourth-level buffers, 1 macro buffer
4      clkbuf_4_*__f, BUFx12f (16)        5 to 11 leaf buffers
5      clkbuf_leaf_*, BUFx12f or BUFx8    at most 8 gates or buffers, 30 um
6      clock gates (942), BUFx6f (64)     at most 12 flops
====== ================================== =================================

The group of 12 flops was chosen for the clock pin slew. Twelve clock pins
(0.49 fF each) and the wire of a group of that size load a gate with about
10 to 15 fF, where ICGx5 gives about 25 ps of output slew at TT. The eight
gate clock pins (2.27 fF each) and a leaf of 30 um load a leaf buffer with
about 25 fF. A limit of 16 flops, with BUFx4 for the free flops, left
clock pins at 82 ps at SS with placement estimates, and a limit of 10 gave
no better spread for 70 more gates.

2. Cause and fix
================

The previous tree gave every clock gate a tree of its own under a single
ICGx1, and the gates drove 4 to 208 flops over up to 100 um. The tree
builder then balanced these subtrees against the free flops with 37 to 52
delay buffers, so the gates were clocked anywhere from 144 to 266 ps at SS
and the flops from 260 to 343 ps. The scan chains, stitched by place, ran
across those subtrees, and 7,882 of 8,351 scan links needed delay cells in
mode shift.

With the gates at their loads, no balancing is needed. Tried on the same
placement, with placement estimates at SS, the trees of the following
table were read before repair.

======================================== ============== ============= =============
Tree                                     Flops (ps)     Gates (ps)    Slew at SS
======================================== ============== ============= =============
Gates with their own trees (previous)    260 to 343     144 to 266    67.9 ps
Copies of 16 flops, BUFx4 for free flops 216 to 267     179 to 206    82.4 ps
Copies of 12 flops, BUFx6f, leaves of 8  221 to 277     192 to 230    59.2 ps
Same, macros on the third level          213 to 272     184 to 225    59.2 ps
Same, early leaves slowed (kept)         221 to 272     191 to 225    59.2 ps
======================================== ============== ============= =============

With the macros on the first level, the write and read enables of the
tile macros missed setup by 76 ps before repair, and on the third level by
62 ps, while the read data kept 59 ps. The options -balance_levels and
-sink_clustering_levels 2 changed nothing. The remaining spread comes from
the wires between the fourth level and the leaves in the north-west, next
to the tile macros.

3. Scan order
=============

After the tree, the flow's scan step (order_scan_chains) orders each run of
flops between ports and block chains by the tree's leaves. The leaves are
visited depth first through the tree, the branches under each node from
the nearest onwards, and the flops of a leaf from the nearest. Each run
keeps its flops and its first and last flop, so chain lengths, ends and
the rule on synchronizer stages hold. The links whose two flops sit on
different leaf nets fell from 6,589 to 1,056, and shift-mode hold repair at
the clock tree stage took 1,600 delay cells where the previous tree took
9,963. The own scan flush (`make scan-flush-slice`'s script, run on build
A's final netlist) passed both chains, 4,176 and 4,175 stages long with
parities 0 and 1, with no mismatch.

Routed hold is now repaired at the global route stage to a margin that
the slice sets for itself, while the top keeps 5 ps. The final stage reads
the SPEF for each corner, and its hold then equals sign-off's.

4. Outcome
==========

Two builds were made from the same placement. Build A is the flow of
commit 351844d with routed hold repaired to 12 ps. Its sign-off run found
294 SE pins of the gate copies at a 0.66 ns slew, because every copy had
kept the scan enable branch of its original gate, and 10 copies' ENA pins
up to 10 ps over the 320 ps limit. Build B (commits 2ab1ea9 and ef5676e)
gives each copy the scan enable branch of its own flops, repairs slew at
the tree stage with the scan enable freed and a 15% margin, and repairs
routed hold to 16 ps, since extraction had taken 6.4 ps from build A's
global-route hold. Build B came out clean of slew in the flow and with
8.9 ps of hold, but 1.2 ps short of setup on one `bank_pipe` scale row,
whose capturing flop is clocked 50 ps ahead of the launching one. The
committed flow builds B. In the closure pass (record Closure pass: whole
sign-off runs) build B became the slice's layout, its setup miss was
repaired by the ECO stage, and the top was rebuilt on build B's views.

The following table compares the previous slice run (First whole sign-off
runs, section 3) with both builds. Sign-off figures are those of the whole
`signoff run`, the others the flow's own (stage summaries and the final
stage's extraction, SS unless stated).

================================ ============== ============== ==============
Figure                           Previous run   Build A        Build B
================================ ============== ============== ==============
Clock latency, skew (sign-off)   263 ps, 69 ps  205 ps, 53 ps  not run
Flops at SS, tree stage (est.)   260 to 343 ps  221 to 272 ps  221 to 272 ps
Clock pin slew at TT (sign-off)  62.2 ps        44.3 ps        not run
Port register skew (sign-off)    37 ps          33.5 ps        not run
Hold cells                       10,722         1,612          2,185
Clock cells (gates, buffers)     105, 1,134     942, 226       942, 226
Placed cells                     64,151         54,533         55,115
Utilization (sign-off)           59.8%          56.0%          56% (flow)
WNS, TNS at 0.874 ns             +9.6 ps, 0     +9.5 ps, 0     -1.2, -1.2 ps
WNS, TNS at 0.8418 ns            -22.6, -1,813  -22.7, -1,740  -33.4, -1,759
SLVT share of cells              12.1%          13.3%          13.3%
================================ ============== ============== ==============

Hold of build A in sign-off is given in the following table, in ps, with
the previous run's misses beside it.

====== ============== ============== ==============
Mode   SS             TT             FF
====== ============== ============== ==============
func   +33.9          +17.9          +5.8 (+1.1)
shift  +23.7          +14.0          +5.8 (-1.1)
====== ============== ============== ==============

Build A's worst hold at FF, 5.8 ps in both modes, is a functional path in
`bank_pipe` (p1_cover to p2_cover) whose capturing flop is clocked 42 ps
after the launching one. It leaves about 1 ps once flat timing at the top
takes its 4 to 6 ps, and build B's 16 ps routed margin was made for it.

The slice's clock insertion delay at its clock pin, from the final views
of build A and the register arrivals of the final extraction (view SDC),
is given in the following table.

========= ================== ================== ==================
Corner    Views (min, max)   Flops (min, mean)  Flops (max)
========= ================== ================== ==================
SS        155.5, 226.7 ps    172.3, 192.7 ps    226.7 ps
TT        116.7, 171.9 ps    130.4, 145.7 ps    171.9 ps
FF        94.7, 142.7 ps     106.5, 119.2 ps    142.7 ps
========= ================== ================== ==================

The views' minimum is the tile macros' clock pins, and their maximum the
latest flop. The previous views read 159.0 and 287.7 ps at SS.

5. What failed or was not checked
=================================

The sign-off run of build A ended SIGNOFF OPEN, with 27 checks passed and
electrical and record open. Electrical failed on the gate
copies' enable slews, which build B repairs in the flow, and the record
check failed because the main figures moved with the new tree. The items
of the following list were not checked or are left open.

- Build B was not signed off, and its setup misses by 1.2 ps at 0.874 ns.
- The scan order was run at the slice only. At the top, where chains pass
  through the slices' own chains and two clock domains meet, it has not run.
- Flat timing and port skew across the slice edge need the top's new
  layout and were not rerun. The four-state reset check and the Vt mix
  check were not rerun either, and the SLVT shares above are the flow's.
- Build A's hold at FF leaves about 1 ps for flat timing at the top.
- Sign-off's clock skew is 53 ps at SS, above the aim of 45 ps. The spread
  comes from the fourth-level wires to the north-west leaves (section 2).
- The record check found cell area 8,000 against 8,684 um2 and 37,458
  timed endpoints against 34,947. The run was not made with --record,
  since it did not pass.
