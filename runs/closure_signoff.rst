=========================================
Closure pass: whole sign-off runs
=========================================

1. Builds
=========

The closure pass joined the slice tree and scan order of the record Slice
clock tree and scan order, the top's grid, scan pins and tree of the record
Top closure, and the start-hold change of the RTL (specification, section
15). Both levels were then run through the flow and a whole `signoff run`.
The builds are listed in the following table.

============== ========================================================== ==========
Build          Content                                                    Commit
============== ========================================================== ==========
slice B        Slice flow with gate copies on their own scan enable       ef5676e
               branch and routed hold repaired to 16 ps (build B of the
               slice record)
slice B, ECO   ECO stage on slice B with sign-off's parasitics            05b618d
top, third     Top on the new RTL and the views of slice B, scan order    7a657e2
               by clock leaf, slice feed from the core_clk mean, port
               registers within 5 ps of the mean, routed hold to 16 ps,
               BUFx6f leaf balance buffers
============== ========================================================== ==========

Slice B's database was built by the flow of commit ef5676e. The clock tree
script changed afterwards only in `attach_block_clocks`, which the slice
does not call, so its clock tree stamp was renewed by hand and its views
were written again by the committed abstract script. The top was built
stage by stage with `make top THREADS=10`.

2. Slice
========

The whole run on slice B's routed database failed setup by 1.2 ps on one
endpoint, as the flow had read.

::

   u_splat.g_view[0].g_bank[1].u_bank.g_scale[1].rows[8]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
                                       -0.0012   slack (VIOLATED)

The capturing flop sits behind a gate copy that is clocked about 50 ps
ahead of the launching one. Its other failures were a pending row with
nothing left under it (electrical, cleared by build B) and the record,
whose cell area and timed endpoints moved with the new tree.

The ECO stage then ran on that database with sign-off's parasitics
(`flow/common/eco.tcl`, 4 threads, 893 s). It resized 2 cells, swapped the
threshold flavour of 32 and moved 1, rerouted 29 nets, and the router
ended with no violation and no antenna fault. The own touched-cells check
counted 34 of 58,866 cells (0.058%) and refused the result, because one
rerouted neighbour net was a clock leaf (`p3_clk_clone_13` of bank 1).
The ECO stage takes the nets of the cells beside each changed one for
rerouting and does not yet leave clock nets out. A run of
`--only timing,clocks,electrical,routing` on the ECO database then passed
all four checks, and the slice's configuration now names the ECO stage's
database.

The figures of the runs are given in the following table.

============================== ============== ============== ==============
Figure (sign-off)              First pass     Slice B        Slice B, ECO
============================== ============== ============== ==============
Setup, func SS                 +9.6 ps        -1.2 ps        +9.5 ps
Hold, func FF                  +1.1 ps        +8.9 ps        +8.9 ps
Hold, shift FF                 -1.1 ps        +7.7 ps        +7.7 ps
Clock latency, skew (SS)       263 ps, 69 ps  203 ps, 50 ps  203 ps, 50 ps
Clock pin slew (TT)            62.2 ps        44.9 ps        44.9 ps
Port register skew             37 ps          32 ps          32 ps
Placed cells                   64,151         55,115         55,115
Utilization                    59.8%          56.3%          56.3%
Static IR drop                 0.48%          0.46%          0.46%
DRC, LVS                       0, clean       0, clean       0, clean
Mutants caught                 86.7%, 100%    93.3%, 100%    93.3%, 100%
Verdict                        FAIL           FAIL           PASS
============================== ============== ============== ==============

3. Top
======

The third pass gave the stage summaries of the following table, timed by
the flow at SS with propagated clocks. Hold is the flow's worst over SS and
FF.

=========== ============ =========== ============ ======== ========= ========
Stage       WNS 0.874 ns WNS 0.8418  TNS 0.8418   Hold     Overflow  Cells
=========== ============ =========== ============ ======== ========= ========
detail      +78.8 ps     +67.5 ps    0            +11.4 ps n/a       22,598
cts         +23.9 ps     -8.3 ps     -13 ps       +15.0 ps n/a       28,964
groute      -1.5 ps      -33.7 ps    -181 ps      +14.8 ps 0         29,713
final       +6.6 ps      -25.6 ps    -29 ps       -8.2 ps  n/a       100,594
=========== ============ =========== ============ ======== ========= ========

The scan order by clock leaf cut the links between leaves from 6,144 to
981. The top now holds 4,448 hold cells, against 13,200 in the first pass
and 11,758 in the second, and 2,605 clock cells (1,262 leaf balance
buffers, 414 dummy loads of the tree builder and the rest tree, leaf, macro,
port and slice feed buffers). The slices were fed at 206 and 246 ps
against a target of 264.6 ps, since the tree offers few candidate nets near
that arrival.

The whole run gave the results of the following table.

============ ==========================================================================
Check        Result
============ ==========================================================================
slack        Setup met in every mode and corner. Hold -8.2 ps at FF in modes func and
             shift, on 165 endpoints, all `bc_data` inputs of the slices from
             `u_bcast.pair_data`
electrical   Slew 0.342 ns at SS on 8 scan inputs of output FIFO flops (limit 0.32 ns)
clocks       Clock pin slew 153.8 ps at TT on 32 of 7,447 pins (output FIFO flops).
             Port register skew is met
equiv, rtl   Every point decided and equal, with the slices' scan inputs held as
             inserted. Both failed only on the pending rows of the first top run
ir, grid     Passed, static drop 1.80% (12.6 mV) against the top's 2%
lvs, routing Passed
drc          No marker beyond the 18 rules that stock blocks break (146,828 stock
             markers in 245 of 1,225 windows). The M6.W.2 and M7.W.2 markers of the
             first pass are gone. The check failed only on its stale pending row
============ ==========================================================================

The hold misses came from extraction. Global route read +14.8 ps against
the 16 ps margin, and the routed `bc_data` nets into the slices lost about
23 ps at FF. The slow clock pins hang on one leaf balance buffer
(`clkdelay_141`) whose nine flops of one FIFO entry gate lie over 147 um of
the east strip, since the tree builder kept them in one leaf.

An ECO trial on the top with the flow's own extraction repaired the hold
misses with 122 buffers (-8.2 ps to +5.2 ps at FF in the flow's timing) and
then stopped in the design repair with RSZ-0074 (a global route that
reaches only one of its two pins), so it wrote no database.

4. Not run
==========

`make signoff` was not run from a clean checkout. Each level was built with
the committed scripts stage by stage, as section 1 states. The ECO stage
was run by its script with the settings of its make rule, and its stamp was
written afterwards. The top was not rebuilt on the views of the slice's
ECO database.

5. Results of the last runs
===========================

The slice's configuration then named the ECO database, and its whole run
on it, with the stale rows removed from the pending list and `--record`,
ended as follows.

::

   SIGNOFF PASS slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures are the last column of the table of section 2. The own checks
were run on the slice's ECO database and the top's final database, with
the results of the following table.

==================== ==========================================================================
Own check            Result
==================== ==========================================================================
Scan flush           Pass at both levels. Slice chains 4,176 and 4,175 stages; top chains
                     5,179 or 5,178 (six), 9,354 and 426
Four-state reset     Pass at both levels
Vt mix               SLVT 13.5% of the slice's cells, 10.7% of the top's
Utilization          Slice 52.2% at the start and 55.7% final; top 80.2% final with the
                     slices and line buffers as macros
Flat timing          Setup -14.0 ps at func SS (TNS -565 ps), 20.6 ps below the lower of the
                     levels' own slack; hold -11.7 ps at FF in both modes on the paths into
                     the slices (the top alone reads -8.2 ps)
Port-register skew   Top 60.3 ps spread (olink_clk, SS), slice 24.8 ps; the slices' registers
                     arrive 9.8 to 80.4 ps ahead of the top's launching registers (u_slice0
                     worst, SS)
Touched cells        34 of 58,866 slice cells (0.058%); refused, since one neighbour net
                     that the ECO rerouted is a clock leaf
==================== ==========================================================================

The slices are clocked early because the slice feed buffers of the west
column hang on a net that arrives at 206 ps against the target of
264.6 ps. The worst flat setup path is the input link into
`u_fmt.capture_data[40]`. In the flat session the port budget counts from
the mean arrival of every core_clk register, the slices' included
(489 ps at SS), while the capture register is clocked at 380 ps, and five
hold buffers from the input's minimum delay of zero lie on the pin path.
The top alone counts from its own mean (418 ps) and reads +6.6 ps. The
next pass must feed the slice pins at the target (a delay buffer, or a
feed point of its own), clock the link's port registers at the mean of the
routed tree, rebuild the top on the ECO slice's views, and keep clock nets
out of the ECO stage's reroute.
