=========================================
ECO revision of the slice at 1.188 GHz
=========================================

1. Start
========

The ECO revision runs the signed-off slice (its eco stage, SIGNOFF PASS at
0.874 ns) at 0.8418 ns. Every round is a run of the ECO stage
(`flow/common/eco.tcl`) on the previous round's database, with sign-off's
parasitics of that database at SS, TT and FF, and the rounds are stamped
stages of `flow/revision.mk`. Round 1 starts from the base eco database and
the base sign-off run. All runs used 3 threads.

The base database was timed by `make rev-timing-slice` (its row rev0, the
script `flow/common/eco_timing.tcl`) with the base sign-off run's
parasitics. Its figures at the ECO period are given in the following
table, in ps.

=============================== ============
Figure                          Base
=============================== ============
WNS, func, SS                   -22.7
TNS, func, SS                   -1,506.5
Endpoints under 0 / under +10   197 / 354
Hold, func, SS and FF           +36.3, +8.9
Hold, shift, SS and FF          +21.0, +7.7
=============================== ============

The 197 failing endpoints fall into a few groups of the following table.
Of the 1,822 cells on their worst paths, 959 are SLVT, 558 RVT and 305 LVT.

=================================================== ========= ================================
Endpoints                                           Count     Start points
=================================================== ========= ================================
`ram_wr_data[*]` (tile write data)                  88        `g_scale[*].rows[*]` of the banks
`bank_pipe` `g_scale[*].rows[*]`                    33        `p3_select`, `p2_old_cover`
`bank_pipe` `g_product[*].rows[*]`                  15        `p2_old_cover`, `p1_select`
Drain queue clock gate enables (`u_icg_clone_*`)    12        drain `count`, `fetched`
Drain `product[*]`, `shifted[*]`, `item_colour[*]`  18        drain `tile_background[*]`
Front end, disparity, `forward_cover`, `p2_near`    31        front-end and key registers
=================================================== ========= ================================

The worst path (-22.7 ps) runs from `p3_select[1]` of view 1, bank 0, through
a BUFx6f with 32 loads and a chain of RVT XNOR2 and MAJ gates into
`g_scale[3].rows[12]`. Each RVT XNOR2x2 takes 50 to 60 ps there, and an
SLVT one 29 to 34 ps, so most of the bank paths close by threshold swaps.
The tile write data paths are SLVT already over 25 levels, and end in an
OAI22x1 with 8 loads (74.5 ps slew) ahead of a NAND2x1. The launching flop
of both is clocked 27 to 40 ps later than the capturing one.

::

   Startpoint: u_splat.g_view[1].g_bank[1].u_bank.g_scale[2].rows[30]$_DFF_P_
   Endpoint: ram_wr_data[211]$_SDFF_PP1_
        9.5   74.5   38.0  962.7 v _66386_/Y (OAI22x1_ASAP7_75t_SL)
        1.2   39.5   31.7  994.4 ^ _66406_/Y (NAND2x1_ASAP7_75t_SL)
                      -30.7  987.7   library setup time
                              -7.0   slack (VIOLATED)     (after sizing, scratch copy)

2. Trials on scratch copies
===========================

Before round 1 the stage's repair was run without its route on scratch
copies of the base (under build/, not kept), each with the base sign-off
run's parasitics, a setup margin of 10 ps and one or three threads. The
trials and what they decided are listed in the following table.

===================================== ================================ ===========================================
Trial                                 Result                           Decision
===================================== ================================ ===========================================
The tool's own move sequence          RSZ-0074 at the first buffer     No buffer moves on the routed database
                                      move (tree from global routes)
Threshold swap, sizing, pin swap      -22.7 to -7.0 ps, 804 cells      Threshold swap and sizing kept
                                      touched
Same database read again from disk    -7.0 reads -20.6 ps              Pin swap left out, since it reroutes both
                                                                       nets; the cause of the gap was not settled
Capture flops of the 50 endpoints     -20.6 to -17.4 ps in the copy    Not pursued: a swapped flop loads its
under +10 ps swapped to SLVT          read again                       clock leaf, which was not measured
Gate cloning or load splitting        -20.6 to -5.7 ps each, 5 clones  Cloning kept for the high-fanout gates
added                                 or 4 buffers
===================================== ================================ ===========================================

The margin of 10 ps covers the nets that the stage reroutes, whose wires
are new after the round, and the neighbours' nets that the router rips up.
It asks the repair to treat 354 endpoints, against 269 at 5 ps.

3. Attempts at round 1
======================

The first attempt at round 1 threshold-swapped, sized and cloned in one
run (moves `vt_swap,sizeup,clone`, margin 10 ps). Its repair changed 944
cells: 637 threshold swaps, 190 resizes, 7 clones, 107 moved and 133
reconnected cells. The 437 cells that were not merely swapped had 3,707
neighbours, and the stage took the wires of 3,203 nets of these. The
router stopped once on DRT-1231 (the scan input of `p3_old_argb[1]` in
view 1, bank 1), started again with that net rerouted, and then kept 264
markers from its sixth pass to its 64th, so the stage failed and wrote no
database (about 50 minutes).

::

   [INFO DRT-0199]   Number of violations = 7789.    (passes 0 and 1 of the first start: 7789, 503)
   [ERROR DRT-1231] Pin u_splat.g_view\[1\].g_bank\[1\].u_bank.p3_old_argb\[1\]$_DFF_P_/SI does not have access point
   [INFO DRT-0199]   Number of violations = 264.     (second start: 8055, 765, 510, 268, then 264 to the end)
   Error: eco.tcl, 420 eco: the router left 264 violations

Of the 264 markers, 186 lie on a net of more than 16 pins and 60 touch a
supply net. The most frequent nets are the scan-enable nets of the clock
gates and flops (`net6018` with 88 pins, `net6019` with 66, `net6036` with
69, `net5979` with 59), which had lost their wires across the whole slice.
The stage therefore took ECO_NEIGHBOUR_NET_PINS, and the second attempt
kept the wires of neighbours' nets of more than 16 pins and only swapped
thresholds (834 cells, with 6 resized, 5 moved and 19 reconnected by the
repair's last pass). It rerouted 281 nets by the stage's count, stopped on
the same DRT-1231, and kept 162 markers on the same scan-enable nets to the
end.

The cause is in the repair. A third attempt wrote its database without any
route (ECO_SWAP_ONLY) and was found to hold 2,234 nets without wires, which
are exactly the nets at the 834 swapped cells: every threshold swap of the
repair takes the wires of the cell's nets while the incremental global
route is open. The stage's own count of nets to reroute leaves these out,
since it takes a swap to keep its wires. The swapped flops thus gave the
router the whole scan-enable nets in both attempts. With the incremental
route shut, the same repair crashed in the global router's callback
(signal 11 in `grt::GlobalRouter::addDirtyNet` from `dbInst::swapMaster`).

The round that stands therefore runs in two sessions. The first session
repairs with threshold swaps alone (no pin swap, no last pass) and lists
each swap with the cell in its own size. The second session applies the
list to the start database with odb alone, which keeps every wire and the
fill, and writes the round without legalization or routing.

4. Round 1
==========

Round 1 swapped thresholds alone at a setup margin of 10 ps, with hold left
to the check (margin 0), on the base eco database and the base sign-off
run. The repair treated the 354 endpoints under +10 ps and changed 834
cells, all from RVT or LVT to SLVT, none in size. Both sessions took 247 s
together (command of the rev1 rule of `flow/revision.mk`, run directly on
3 threads). The log reads as follows.

::

   [INFO RSZ-0094] Found 354 endpoints with setup violations.
   [INFO RSZ-0051] Resized 834 instances: 0 up, 0 up match, 0 down, 834 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   eco: 834 threshold swaps listed in build/slice/rev1_swaps.txt, 0 resized cells kept at their own size
   eco: 834 threshold swaps applied

The database keeps every wire (55,642 routed nets and 5,523,649 wire
codes, as in the base) and all 78,519 fill cells. Sign-off extracted it
(`signoff run signoff/slice_eco.toml -D round=rev1 --only parasitics`,
PASS, 166 s), and `make rev-timing-slice` timed it with that extraction.

After round 1, 36 endpoints fail. The 350 cells on their worst paths are
SLVT but for 30 LVT flops, so no threshold swap is left on them. The worst
path is the tile write data path of section 1, unchanged at -17.1 ps, since
it was SLVT already. It is set by an OAI22x1 with 8 loads, the largest size
of that cell, and by the clock, which reaches the launching flop 39 ps
after the capturing one (241.8 ps against 202.8 ps after pessimism
removal). The failing endpoints are listed in the following table.

=================================================== ========= ============
Endpoints                                           Count     Worst
=================================================== ========= ============
`ram_wr_data[*]`                                    19        -17.1 ps
Front end `f2_offset[*]`                            3         -15.7 ps
`bank_pipe` `g_product[*].rows[*]`                  10        -14.4 ps
`bank_pipe` `forward_cover[*]`                      4         -12.6 ps
=================================================== ========= ============

5. Round 2
==========

Round 2 sized and cloned on the paths that round 1 left, at a setup margin
of 10 ps and a hold margin of 5 ps, with moves `vt_swap,sizeup,clone`,
registers held as they are (ECO_KEEP_REGISTERS), the wires of neighbours'
nets of more than 16 pins kept, and the scan-input net of DRT-1231
(`net7231`) rerouted from the start (ECO_REROUTE_NETS). Registers are held
because a resized flop moves, which reroutes its scan-enable net and moves
a sink of the frozen clock tree. The stage took 1,306 s (command of the
rev2 rule, run directly on 3 threads), of which the router took about
20 minutes, and its log reads as follows.

::

   [INFO RSZ-0094] Found 63 endpoints with setup violations.
       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -17.068 |    -3576.9 |     -326.2 |     63 |
    final |       0 |     143 |        0 |      4 |     2 |    +0.0% |  -21.881 |    -3355.3 |     -197.5 |     51 |
   [INFO RSZ-0051] Resized 143 instances: 42 up, 0 up match, 0 down, 101 VT
   [INFO RSZ-0049] Cloned 4 instances.
   eco: 738 cells beside the changed ones
   eco: 715 nets to reroute
   [INFO DRT-0199]   Number of violations = 0.      (passes: 768, 28, 18, 0)
   [INFO ANT-0002] Found 0 net violations.

The router finished clean in four passes without a restart. The repair
itself ended with the worst endpoint 4.8 ps worse than it started, in its
own timing, while the total fell from -326 ps to -198 ps. Which of its
moves slowed the tile write data path was not traced.

6. Limits
=========

The project's own checks ran on the last round's database against the base
eco database: `make touched-rev-slice` (`checks/eco/touched.tcl`, limit 4%)
and `make vt-mix-rev-slice` (`checks/timing/vt_mix.tcl`, limit 32%). Both
pass, as the following table shows.

================================ ============== ============== ============
Figure                           Round 1        Round 2 (rev)  Limit
================================ ============== ============== ============
Cells touched, of 58,866         834 (1.42%)    983 (1.67%)    4%
Threshold swaps                  834            924            n/a
Resized, moved, reconnected      0, 0, 0        39, 24, 24     n/a
Added, removed                   0, 0           4, 0           n/a
Macros, clock-tree cells changed 0, 0           0 of 8, 0 of   none
                                                1,210
Clock nets rerouted              0              0              listed
SLVT share of the 55,119 cells   15.0%          15.2%          32%
================================ ============== ============== ============

The round-1 figures are from the same scripts run directly on round 1's
database. Neither limit binds: the touched cells stand at 1.67% and SLVT
at 15.2%. `make vt-mix-rev-bad` runs the same SLVT comparison on the base
slice at a limit of 10% and must be refused.

7. Sign-off
===========

The whole sign-off run judged the last round (`signoff run
signoff/slice_eco.toml -j 3 --out build/signoff/slice_eco`, rev.odb as a
copy of round 2's database, 34 minutes). Its verdict is SIGNOFF FAIL, with
26 checks passed and slack, power, ir and record failed. The frozen,
equiv, rtl, gatesim, lvs, drc, routing, clocks and electrical checks pass.

::

   FAIL  slack        35 of 36 items passed, 785 s
           fail setup/func/SS: -0.017539 ns (at least 0), u_splat.g_view[1].g_bank[1].u_bank.g_scale[2].rows[30]$_DFF_P_/QN
           to ram_wr_data[211]$_SDFF_PP1_/D; 31 of 9853 endpoints miss, by 0.2783 ns in all
   FAIL  power        2 of 3 items passed, 892 s
           fail period/core_clk: the workload test=workload runs core_clk at 0.874 ns, and the mode func signs it off at 0.8418 ns
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for slice_eco: run once with --record, and commit it

The ECO configurations now pass the bench the ECO period
(`+period_ns=0.8418` in [power]). With that, a run of power and ir alone on
the same database (`--only power,ir --out build/signoff/slice_eco_power`,
17 minutes) passed both, at 89.97 mW and a static drop of 0.48%. The record check needs a
recorded run of the configuration. The slack figures of every database,
each with sign-off's parasitics of it, are given in the following table,
in ps.

=============================== ============ ============ ============ ========
Figure                          Base (eco)   Round 1      Round 2      Limit
=============================== ============ ============ ============ ========
WNS at 0.874 ns, func, SS       +9.5         +15.1        +14.7        >= 0
WNS at 0.8418 ns, func, SS      -22.7        -17.1        -17.5        >= 0
TNS at 0.8418 ns, func, SS      -1,506.5     -326.2       -278.3       0
Endpoints failing at 0.8418 ns  197          36           31           0
Hold, func, SS and FF           +36.3, +8.9  +36.3, +8.9  +36.3, +9.0  >= 0
Hold, shift, SS and FF          +21.0, +7.7  +21.0, +7.7  +21.0, +7.7  >= 0
Setup at TT (sign-off)          n/a          n/a          +120.2       >= 0
Clock pin slew at TT (sign-off) 44.9         n/a          44.8         60
Port register skew (sign-off)   32.1         n/a          32.0         n/a
=============================== ============ ============ ============ ========

The base and round 1 figures come from `make rev-timing-slice`
(`flow/common/eco_timing.tcl`) with the base run's and round 1's
extraction, and round 2's from the same script with the whole run's
extraction, which equals sign-off's own slack. Round 2 gained 48 ps of
total slack on five fewer endpoints, and lost 0.4 ps on the worst one.

8. What limits the slack
========================

The best result is round 1's worst slack of -17.1 ps, and round 2's total
of -278.3 ps on 31 endpoints. All 31 lie on paths that are SLVT over their
whole length, so no threshold swap is left, and the touched cells (1.67%
of the 4% cap) and the SLVT share (15.2% of 32%) bind nowhere. The misses
are listed in the following table.

=============================== ===== ======== ======================================================
Endpoints                       Count Worst    What binds
=============================== ===== ======== ======================================================
`ram_wr_data[*]` (tile write)   19    -17.5 ps 25 SLVT levels from `g_scale[2].rows[30]`, an OAI22x1 at
                                               its largest size with 8 loads (71 ps slew), and the
                                               launch clock 39 ps after the capture clock; sizing and
                                               cloning gained nothing on it
Front end `f2_offset[*]`        2     -16.0 ps SLVT adder chain from `f1_gain[3]` through a BUFx12f
`g_product[*].rows[*]`          8     -14.6 ps SLVT carry-save chain from `p2_old_cover`
`forward_cover[*]`              2     -6.4 ps  SLVT chain, left by round 2 at -6.4 ps
=============================== ===== ======== ======================================================

The clock tree is frozen, so the 39 ps by which the launching flops of the
tile write data are clocked late cannot be taken back, and flops are held
in size. Buffering, which could split the 8 loads of the OAI22x1, stops the
repair on the routed database (RSZ-0074). The revision therefore stops
after two rounds that met the limits: a third round of sizing alone would
work on the same all-SLVT paths that round 2 could not move.

9. Run times, failures and what was not run
===========================================

The runs of the revision are listed in the following table.

=================================== ============ ==================================================
Run                                 Time         Result
=================================== ============ ==================================================
Round 1, first attempt              about 50 min Router left 264 markers, no database
Round 1, second attempt             about 40 min Router left 162 markers, no database
Round 1, third attempt              262 s        2,234 nets without wires, discarded
Round 1, fourth attempt             a few min    Signal 11 in the global router's callback
Round 1, fifth attempt              216 s        Tcl error in the new swap list, fixed
Round 1                             247 s        834 swaps, every wire kept
Extraction of round 1               166 s        PASS parasitics
Round 2                             1,306 s      Routed clean, 983 cells touched in all
Whole sign-off of round 2           34 min       SIGNOFF FAIL: slack, power, ir, record
Power and ir alone, ECO period      17 min       PASS power (89.97 mW) and ir (0.48%)
=================================== ============ ==================================================

The following items failed or were not checked.

* Setup at 0.8418 ns misses by 17.5 ps on 31 endpoints (section 8), so
  1.188 GHz is not reached.
* power and ir failed in the whole sign-off run, since the configuration
  gave the bench the base period. They pass alone with the ECO period, but
  the whole run has not been repeated with the corrected configuration.
* record fails until the configuration is run once with `--record`.
* The rounds were run directly with the environment of their make rules,
  not by make, since the stamps changed with each new option of the stage.
  `make rev` would run both rounds again from the base.
* The top level's round 1 ran once as a trial (section 10), not by a
  clean make, and it reads the base slice views, since the flow's setup
  reads those. The top side of the boundary split waits for the flat
  timing of both ECO layouts.
* Pin swaps were left out after a single trial whose slack moved from
  -7.0 ps to -20.6 ps when the database was read again. Whether the pin
  swaps or the sizing caused that difference was not settled.

10. Top, round 1 trial
======================

Round 1 of the top ran by its make rule (`make build/salerno_vse/rev1.odb
THREADS=4`, 169 s) on the top's signed-off eco database of the clean build
(record Clean build), with sign-off's parasitics of it and the base slice
views. As on the slice, it swaps threshold flavours alone and keeps every
wire and fill cell. It swapped 62 cells. Since no wire changed, the round
was timed with sign-off's parasitics of the start database, with the
results of the following table.

=================================== ============ ============
Figure                              eco          rev1
=================================== ============ ============
WNS at 0.8418 ns, func SS           -6.8 ps      +10.7 ps
TNS at 0.8418 ns, func SS           -42.4 ps     0
Hold, func FF                       +6.9 ps      +6.9 ps
Hold, shift FF                      +6.1 ps      +6.1 ps
Cells touched (own check, 4% limit) n/a          62 of 41,052 (0.15%), 0 faults
SLVT share of cells                 10.3%        10.5%
=================================== ============ ============

The worst path at 0.8418 ns after the round is the input link into
`u_fmt.capture_data[27]`, which no swap can shorten, since its budget is a
share of the period. No sign-off run was made on the round: the top's
revision configuration needs the revision's slice views, and the slice
revision misses setup.

11. Round 3
===========

Round 3 starts from round 2 (rev2) and a parasitics run of it
(`signoff run signoff/slice_eco.toml -D round=rev2 --only parasitics`, 154 s),
whose SPEF files equal those of the whole sign-off run but for the date
line. A copy of the whole run could not serve, since its report judged
`build/slice/rev.odb` and the stage checks the name and hash of its start
database. The round is not among the rounds of `flow/revision.mk` and ran
directly with the environment of its rule, on 4 threads.

11.1 Paths read
---------------

The 31 failing endpoints of round 2 were read in sign-off's setup report
and in a session on round 2 with that extraction, which gave the same
-17.5 ps and -278.3 ps. They fall into the groups of the following table.

=============================== ===== ======== ======================================================
Endpoints                       Count Worst    What binds
=============================== ===== ======== ======================================================
`ram_wr_data[208]` to `[215]`   8     -17.5 ps OAI22x1 `_66386_` drives all 8 NAND2x1 (9.1 fF, 71.5 ps
                                               slew, 36.2 ps), LVT capture flops (28 to 30.5 ps setup)
`g_product[3].rows[*]`          8     -14.6 ps AOI221x1 `_54521_` drives 2 loads 10 um away (3.8 fF,
                                               72.2 ps slew), LVT capture flops (up to 24 ps setup)
`f2_offset[48]`, `[49]`         2     -16.0 ps XNOR2x2 `_83552_` with 6 loads, LVT capture flops
`ram_wr_data[80]` to `[87]`     8     -11.5 ps SDFHx1 launch flop `g_view[0].g_bank[1]` `rows[7]` with
                                               6 loads on QN (4.6 fF, 68.1 ps clock to output)
`forward_cover[5]`, `[6]`       2     -6.4 ps  SLVT chain, LVT capture flops
`ram_wr_data[219]` to `[221]`   3     -0.7 ps  LVT capture flops
=============================== ===== ======== ======================================================

Of the 31 capture flops, 27 are LVT SDFHx1, while all but one launch flop
are SLVT. Section 8 counted the data paths alone. Wire delay is at most
1.9 ps a stage on these paths, apart from 4.8 ps and 10.2 ps on the nets of
two BUFx12f drivers with 7 and 8 loads. Cell moves were therefore not
tried, and those two nets were not pursued.

11.2 Trials
-----------

ASAP7's LVT and SLVT scan flops share their LEF abstract but for the
implant layers (LVTN and LVTP against SLVTN and SLVTP), so a swap keeps the
size, the pins and the place. At SS the CLK pin of an SDFHx1 rises from
0.462 fF to 0.476 fF and that of an SDFHx4 from 0.604 fF to 0.623 fF. Every
LVT or RVT flop that launches or captures a path under +10 ps was swapped
in a session on round 2 with its extraction. These were 54 SDFHx1 capture
flops and the SDFHx4 launch flop `p2_cover[4]` of view 1, bank 0. The
result is given in the following table.

=============================== ============== ==============
Figure                          Round 2        55 flops SLVT
=============================== ============== ==============
WNS, func, SS                   -17.5 ps       -13.0 ps
TNS, func, SS                   -278.3 ps      -183.4 ps
Endpoints failing               31             27
Hold, func, SS and FF           +36.3, +9.0    +36.3, +9.0
Hold, shift, SS and FF          +21.0, +7.7    +21.0, +7.7
Clock arrival change, 142 sinks n/a            +0.16 ps at most
=============================== ============== ==============

Buffers could not be timed the same way, because the nets that a buffer
changes lose sign-off's parasitics in the session (the timer then read a
worst slack of -318 ps). With placement estimates on every net, a BUFx6f
at the OAI22x1 moved `ram_wr_data[211]` from -4.6 ps to +7.8 ps (BUFx3
+1.2 ps, BUFx4f +3.8 ps), and a BUFx2 that took the off-path loads of the
flop's QN raised the direct loads by 7 to 8 ps. A buffer at the AOI221x1
lost 1.8 to 4.8 ps in the estimate, which however put that path at -6.7 ps
against -13.0 ps with sign-off's parasitics, so it was left to the round to
decide.

11.3 Changes to the stage
-------------------------

Three options of the eco stage, all off by default, carry the round. Their
settings are `REV_*_slice_rev3` in `flow/revision.mk`.

======================== ================================ ==========================================
Setting                  Round 3                          Effect
======================== ================================ ==========================================
REV_REGISTER_SWAPS       1                                `flow/common/eco_registers.tcl` lists the
                                                          LVT and RVT flops of paths under the setup
                                                          margin in a session of its own, and the
                                                          stage swaps them by odb ahead of the
                                                          incremental route (ECO_REGISTER_LIST)
REV_SETUP_MOVES          none                             No setup repair
REV_ISOLATE_NETS         `_25522_`, `_16932_`,            A buffer at the driver takes the off-path
                         `_07882_`, `_41769_`             loads (BUFx2), or all loads where every
                                                          one is critical (BUFx6f)
REV_KEEP_REGISTERS       1                                As in round 2
REV_SETUP_MARGIN         10.0 ps                          As in round 2
REV_HOLD_MARGIN          5.0 ps                           As in round 2
======================== ================================ ==========================================

The flops are listed in their own session because the func SDC, once read,
would stay in force in the stage's shift mode. They are swapped before the
incremental route opens, because a swap inside it takes the wires of the
flop's nets (section 3), and before the stage records its starting state,
so that they stay locked in place. Register pins are never moved behind a
buffer, since a reconnected register has every net rerouted, its clock net
among them. The nets are named by their driver's output: `_25522_` is the
OAI22x1 of the tile write data, `_16932_` the AOI221x1 of `g_product`,
`_07882_` the QN of `g_view[0].g_bank[1]` `g_scale[2].rows[7]`, and
`_41769_` the XNOR2x2 of `f2_offset`.

11.4 Attempts
-------------

The first attempt isolated `_25522_`, `_16932_` and `_07882_`, with loads
of at least 15 ps of setup slack taken as off-path. It ran in 1,074 s and
closed the tile write data of `_66386_`, but the off-path load `_64404_/A2`
of the flop's QN fell from +14.0 ps in round 2 to -1.9 ps, since the BUFx2
and its new wire cost it 16 ps. Its endpoints had worse paths elsewhere,
so the figures did not show it. The second attempt raised the off-path
limit to 25 ps, which left `place4524/A` alone behind the BUFx2 of
`_07882_`, and added `_41769_` for `f2_offset`. Its log reads as follows.

::

   eco_registers: 60 endpoints under 10.0 ps, 55 LVT or RVT flops listed in build/slice/rev3_registers.txt
   eco: 55 registers swapped to SLVT ahead of the repair
   eco: net _25522_, 8 of 8 loads behind BUFx6f_ASAP7_75t_SL (all critical), driver slack 6.0 ps
   eco: net _16932_, 2 of 2 loads behind BUFx6f_ASAP7_75t_SL (all critical), driver slack -17.2 ps
   eco: net _07882_, 1 of 5 loads behind BUFx2_ASAP7_75t_SL (off-path), driver slack -4.7 ps
   eco: net _41769_, 1 of 6 loads behind BUFx2_ASAP7_75t_SL (off-path), driver slack -10.8 ps
   eco: 151 nets to reroute
   [INFO DRT-0199]   Number of violations = 0.      (passes: 124, 1, 0)
   [INFO ANT-0002] Found 0 net violations.

The slack printed after each buffer is the session's, in which the
changed nets have no extracted parasitics. After extraction, the off-path
loads keep +25.2 ps (`place4524/A`) and +32.5 ps (`_83640_/B`), and
`_64404_/A2` is back at +16.8 ps. The second attempt stands as round 3.

11.5 Results
------------

Each database was extracted by sign-off (`--only parasitics`) and timed by
`flow/common/eco_timing.tcl` with that extraction. The cells touched and
the SLVT share come from `checks/eco/touched.tcl` against the base eco
database and from `checks/timing/vt_mix.tcl`, run directly as the
touched-rev and vt-mix-rev rules run them. The figures are given in the
following table.

================================ ============== ============== ==============
Figure                           Round 2        Round 3, first Round 3
================================ ============== ============== ==============
WNS at 0.8418 ns, func, SS       -17.5 ps       -12.7 ps       -12.9 ps
TNS at 0.8418 ns, func, SS       -278.3 ps      -117.8 ps      -140.7 ps
Endpoints failing at 0.8418 ns   31             19             19
WNS at 0.874 ns, func, SS        +14.7 ps       +19.5 ps       +19.3 ps
Hold, func, SS and FF            +36.3, +9.0    +36.3, +9.0    +36.3, +9.0
Hold, shift, SS and FF           +21.0, +7.7    +21.0, +7.7    +21.0, +7.7
Cells touched, of 58,866         983 (1.67%)    1,050 (1.784%) 1,052 (1.787%)
Threshold swaps                  924            979            979
Added, resized                   4, 39          7, 39          8, 39
Moved, reconnected               24, 24         24, 35         24, 35
Clock nets rerouted              0              0              0
SLVT share of the cells          15.2%          15.3%          15.3%
================================ ============== ============== ==============

With sign-off's extraction of round 2 and of round 3, the clock arrival at
the 142 sinks of the 17 leaf nets of the swapped flops is at most 0.22 ps
later, and no other register clock pin moves by more. The 19 endpoints
that still fail are listed in the following table.

=============================== ===== ======== ======================================================
Endpoints                       Count Worst    Round 3 on them
=============================== ===== ======== ======================================================
`f2_offset[48]`, `[49]`         2     -12.9 ps Capture flops swapped (+3.3 ps), the isolation of
                                               `_41769_` gained nothing
`g_product[3].rows[*]`          8     -12.6 ps Capture flops swapped, the buffer of `_16932_` gained
                                               0.4 ps on `rows[5]` and 3 to 5 ps on `rows[4]`, `[7]`
`ram_wr_data[80]` to `[87]`     8     -8.5 ps  Capture flops swapped (+3.5 ps), isolation of the QN
                                               gained 2.4 ps more in the first attempt only
`forward_cover[5]`              1     -3.7 ps  Capture flop swapped (+2.7 ps)
=============================== ===== ======== ======================================================

The eight `ram_wr_data[208]` to `[215]` endpoints, the worst of round 2,
pass at +4.0 ps behind the BUFx6f, and `ram_wr_data[219]` to `[221]` and
`forward_cover[6]` pass as well. Every one of the 19 remaining paths is
SLVT from the launch flop to the capture flop, both included.

The whole sign-off run judged round 3 as well (`signoff run
signoff/slice_eco.toml -D round=rev3 -j 4`). It passed 26 checks, among
them frozen, equiv, lvs, drc, routing, clocks, electrical, gatesim and
mutants, and its figures are given in the following table.

=============================== ============ ============ ========
Figure                          Round 2      Round 3      Limit
=============================== ============ ============ ========
Setup at 0.8418 ns, func, SS    -17.5 ps     -12.9 ps     >= 0
Endpoints failing, TNS (ps)     31, -278.3   19, -140.7   0
Setup at TT                     +120.2 ps    +120.2 ps    >= 0
Hold, func and shift, FF        +9.0, +7.7   +9.0, +7.7   >= 0
Clock pin slew at TT            44.8 ps      44.8 ps      60 ps
Port register skew              32.0 ps      32.0 ps      n/a
Power at 0.8418 ns              89.97 mW     89.97 mW     n/a
Static IR drop                  0.48%        0.48%        n/a
=============================== ============ ============ ========

Round 2's power and drop come from its run of power and ir alone
(section 7).

11.6 Run times, failures and what was not run
---------------------------------------------

The runs of round 3 are listed in the following table.

=================================== ============ ==================================================
Run                                 Time         Result
=================================== ============ ==================================================
Extraction of round 2               154 s        PASS parasitics
Round 3, first attempt              1,074 s      Routed clean (94, 1, 0), off-path load at -1.9 ps
Extraction of the first attempt     155 s        PASS parasitics
Round 3, second attempt             1,012 s      Routed clean (124, 1, 0), 1,052 cells touched
Extraction of round 3               187 s        PASS parasitics
Whole sign-off run of round 3       about 24 min SIGNOFF FAIL: slack and record open, power and ir
                                                 failed on their stale pending rows
=================================== ============ ==================================================

The following items failed or were not checked.

* Setup at 0.8418 ns misses by 12.9 ps on 19 endpoints, so 1.188 GHz is
  still not reached. The first attempt was better by 0.2 ps and 22.9 ps of
  total slack, at the price of an off-path load below zero.
* The whole sign-off run on round 3 gave SIGNOFF FAIL. Slack stays open
  at -12.9 ps, and record fails as before. Power and ir failed only
  because their pending rows no longer match a failure, so both rows were
  removed.
* Round 3 was run directly with the environment of its rule. Its stamp and
  those of rounds 1 and 2 no longer match, since the stage changed.
* Round 2 wrote the dont_touch of ECO_KEEP_REGISTERS into its database, so
  every register of rev2 and rev3 carries it. The stage lifts it for the
  swaps and buffers it makes.
* The buffers were judged on the routed, extracted round only, because the
  session's timer loses the parasitics of the nets that a buffer changes.

12. Rounds 4 and 5
==================

Round 3 now stands among the rounds of `flow/revision.mk`, so that one
make from a clean checkout builds every round. Rebuilt by make from round 2
and its extraction on 6 threads, it gave the figures of section 11 to the
tenth of a picosecond (-12.9 ps, TNS -140.7 ps, 19 endpoints). The stamps
of the rounds hash the parasitics and no longer the sign-off report, whose
times change with every run.

12.1 Sizes chosen on sign-off's parasitics
------------------------------------------

Round 2's resizer timed the nets that it changed on estimates and gained
nothing on the all-SLVT paths. Rounds 4 and 5 choose sizes in a session of
their own instead (`flow/common/eco_sizing.tcl`), which reads the start
database with sign-off's extraction of it at SS and FF. Every stage of the
worst path of each endpoint under +10 ps is tried at every SLVT size of its
own function that the flow places, the launch and capture flops included,
by `replace_cell`, which keeps the extracted networks of the nets at its
pins. A size stays where it lowers the total shortfall to +10 ps by at
least 0.1 ps, leaves the worst setup slack no lower and keeps hold at SS
and FF above 5 ps. Three passes run over the paths. The stage applies the
list inside the incremental route, ahead of hold repair, so that the nets
at the sized cells are routed again and their extraction judges the round.

A larger flop loads its leaf clock net and moves the other sinks of the
frozen tree. A flop's size therefore stands only while every other pin of
its clock net stays within 0.7 ps of its arrival at the round's start. A
first run of round 4 without that rule sized 17 flops, the eight capture
flops of `ram_wr_data[80]` to `[87]` among them, and moved the output of
their clock gate `u_gate_p5.u_icg_clone_7` of view 0, bank 1 by +2.2 ps,
over the revision's limit of 1 ps (`make clock-arrivals-rev-slice`), so it
was discarded.

12.2 Round 4
------------

Round 4 starts from round 3 and its extraction, with no setup repair, the
registers held, and the sizes of the session. The session listed 63 cells
and estimated -6.7 ps and a TNS of -11.6 ps. The routed round read -9.0 ps
and -16.8 ps in sign-off's extraction, 2.3 ps below the estimate. The
stage took 1,227 s, the session included, and routed clean. One scan input
fell under the hold margin in mode shift after the sizes and got one delay
buffer. The log reads as follows.

::

   eco_sizing: rev3 at SS, wns -12.9 ps tns -140.7 ps, shortfall to 10.0 ps 429.4 ps, hold 9.0 ps
   eco_sizing: 63 cells listed in build/slice/rev4_sizes.txt, wns -12.9 -> -6.7 ps, tns -140.7 -> -11.6 ps, hold 9.0 ps
   eco: 63 cells sized from the resize list
   eco: 1 hold endpoints under 5.0 ps, 1 delay buffers
   eco: resized         62 place4122 _54229_ _54405_ _54487_ _54574_ ...
   eco: 802 nets to reroute
   [INFO DRT-0199]   Number of violations = 0.

Of the 63 sizes, 32 are smaller cells: eight NAND2x2 loads of the tile
write data's buffer and 22 XNOR2 and XOR2 cells went from x2 to x1, and two
buffers to the next size down, which unloads their drivers on the critical
paths. The other moves are the following.

* Tile write data `ram_wr_data[80]` to `[87]`: the launch flop
  `g_scale[2].rows[7]` of view 0, bank 1 to SDFHx4, three capture flops
  (`[83]` to `[85]`) to SDFHx4, AO21x2 and a BUFx12f on the path.
* Tile write data `ram_wr_data[216]` to `[221]`: five capture flops to
  SDFHx2 or SDFHx4, AO22x2, AND2x4 and OR3x2.
* `g_product[3].rows[*]`: the isolation buffer of round 3 from BUFx6f down
  to BUFx3, whose input loads the AOI221x1 less, AO22x2, AND2x4, AO21x2 and
  a BUFx12f.
* `f2_offset[48]`, `[49]`: AND3x4, NOR2x2 and AO21x2 on the adder chain.
* `forward_cover[5]`: a BUFx2 to BUFx10.

12.3 Round 5
------------

Round 5 starts from round 4 and its extraction. Its session found 17
sizes for an estimated TNS of -13.2 ps at an unchanged -9.0 ps. It sizes no
flop, because any flop on a clock net that round 4 had moved would add to
that move, and the round's arrival rule is 0 ps. The round also isolates
the output of the launch flop `p2_old_cover[4]` of view 1, bank 1 (net
`open_cover[4]`). Its 7 loads took 9.6 fF, among them a hold buffer 10 um
away, and a BUFx2 at the flop now takes the two loads with over 25 ps of
setup slack. The stage took 1,157 s and routed clean in four passes. The
sizes on the failing paths were the following.

* `f2_offset[*]`: the XNOR2x2 `_83552_` with 6 loads down to XNOR2x1, its
  buffer `rebuffer8495` from BUFx3 to BUFx6f, and XOR2x2 ahead of it.
* `g_product[3].rows[*]`: two XNOR2 down to x1, AND2x4, INVx3 and a
  BUFx12f.
* `forward_cover[5]`: NAND3x2. Tile write data: a BUFx3 and one AO21x1 to
  SLVT.

12.4 Results
------------

Each round was extracted by sign-off (`--only parasitics`) and timed with
that extraction by `make rev-timing-slice`. The cells touched, the SLVT
share and the clock arrivals come from `make touched-rev-slice`,
`vt-mix-rev-slice` and `clock-arrivals-rev-slice` on the last round, and
from the same scripts run directly on round 4. The figures are given in
the following table.

================================ ============== ============== ==============
Figure                           Round 3        Round 4        Round 5
================================ ============== ============== ==============
WNS at 0.8418 ns, func, SS       -12.9 ps       -9.0 ps        -6.7 ps
TNS at 0.8418 ns, func, SS       -140.7 ps      -16.8 ps       -8.4 ps
Endpoints failing at 0.8418 ns   19             4              3
WNS at 0.874 ns, func, SS        +19.3 ps       +23.2 ps       +25.5 ps
Hold, func, SS and FF            +36.3, +9.0    +33.1, +9.0    +33.1, +9.0
Hold, shift, SS and FF           +21.0, +7.7    +21.0, +7.7    +21.0, +7.7
Cells touched, of 58,866         1,052 (1.787%) 1,107 (1.881%) 1,126 (1.913%)
Leaf clock nets rerouted         0              5              5
SLVT share of the cells          15.3%          15.3%          15.3%
================================ ============== ============== ==============

With sign-off's extraction of the base eco stage and of round 5, no pin of
the 10,745 on clock nets moved by more than 1 ps, apart from the clock pins
of the 11 resized flops themselves. The worst is `ram_wr_data[87]` at
+0.997 ps, a sink beside three resized flops on the same leaf, so the
limit is met with 3 fs to spare. The frozen check of the whole sign-off
run passes, since a resized sink keeps its name, its net and its place in
the tree.

The worst slack of each group of round 3's failing endpoints is given in
the following table.

=============================== ===== ========= ========= =========
Endpoints                       Count Round 3   Round 4   Round 5
=============================== ===== ========= ========= =========
`f2_offset[48]`, `[49]`         2     -12.9 ps  -2.8 ps   -0.1 ps
`g_product[3].rows[*]`          8     -12.6 ps  -9.0 ps   -6.7 ps
`ram_wr_data[80]` to `[89]`     10    -8.5 ps   +1.6 ps   +3.3 ps
`ram_wr_data[208]` to `[223]`   16    +4.0 ps   +5.2 ps   +5.1 ps
`forward_cover[5]`, `[6]`       8     -3.7 ps   +10.5 ps  +10.6 ps
=============================== ===== ========= ========= =========

The three endpoints that fail after round 5 are `g_product[3].rows[5]`
(-6.7 ps) and `rows[7]` (-1.6 ps) of view 1, bank 1, and `f2_offset[49]`
(-0.1 ps).

12.5 What binds
---------------

The path into `g_product[3].rows[5]` has 29 SLVT stages from
`p2_old_cover[2]` of view 1, bank 1, each of 13 to 37 ps, and its launch
clock arrives 38.9 ps after the capture clock in the frozen tree (219.5 ps
against 180.6 ps at SS, before 14.7 ps of pessimism removal). The gates of
the carry-save chain sit around x = 165 um and the rest of the product
around x = 154 um, and the AOI221x1 `_54521_`, the only size that the flow
places, joins them through the BUFx3 of round 3 over 10 um of wire. The
lines of sign-off's extraction read as follows.

::

     1    0.7   37.4   16.1  839.7 v _54521_/Y (AOI221x1_ASAP7_75t_SL)
     2    3.5   16.6   27.0  866.7 v eco_isolate_28517/Y (BUFx3_ASAP7_75t_SL)
     3    2.0   17.2   30.7  897.4 v _54522_/Y (MAJx2_ASAP7_75t_SL)
                      -14.2  996.7   library setup time
                              -6.7   slack (VIOLATED)

A larger buffer loads the AOI221x1, which the sizing session rejected, and
the capture flop at SDFHx2 or SDFHx4 loads the OA21x2 ahead of it by more
than its smaller setup time gains. Moving the buffer toward its loads
leaves the weak AOI221x1 to drive the 10 um, and moving the gates would
lengthen the wires of the stages on either side. Four attempts at this
slice's setup at 0.8418 ns have been made: threshold swaps (round 1),
resizer sizing and cloning (round 2), register threshold swaps and load
isolation (round 3), and sizes chosen on sign-off's parasitics with a
further isolation (rounds 4 and 5). The touched cells (1.913% of 4%) and
the SLVT share (15.3% of 32%) bind nowhere.

12.6 Run times, failures and what was not run
---------------------------------------------

The runs of rounds 4 and 5 are listed in the following table.

=================================== ============ ==================================================
Run                                 Time         Result
=================================== ============ ==================================================
Round 4, first attempt              about 6 min  Stopped in shift hold repair: `insert_buffer`
                                                 refused a register held since round 2 (RSZ-3017)
Round 4, second attempt             1,060 s      Routed clean, -8.0 ps, TNS -15.0 ps; the clock
                                                 gate of 8 resized flops moved +2.2 ps, discarded
Round 4                             1,227 s      Routed clean, -9.0 ps, TNS -16.8 ps
Extraction of round 4               124 s        PASS parasitics
Round 5, first attempt              about 25 min Routed clean, -6.7 ps; 4 more flops moved round 4's
                                                 leaf by up to +1.5 ps in all, discarded
Round 5                             1,157 s      Routed clean, -6.7 ps, TNS -8.4 ps
=================================== ============ ==================================================

The first attempt of round 4 showed that round 2 had left every register
held (dont_touch), which `insert_buffer` honours. The stage's hold repair
now releases a held register for its own delay buffers, as the isolation
already did.

The following items failed or were not checked.

* Setup at 0.8418 ns misses by 6.7 ps on 3 endpoints, so 1.188 GHz is still
  not reached.
* The sizes were judged on the routed, extracted rounds. Pin swaps of like
  pins were not tried, because the session's timer drops the extracted
  network of a net whose connections change, as it does for a buffer.
* The first attempts of rounds 4 and 5 were run by make and discarded. The
  rounds 1 to 3 were not rerun when the eco stage gained the sizing list,
  which is inactive in them: their stamps were written again and their
  databases kept.

12.7 Verdict of the results
---------------------------

The closing step of `make signoff` (`make signoff-verdict`) was run on the
results of this build: the base sign-off reports of the release run, the
revision's two sign-off runs of section 12, and each own check run by its
make target in this build. No single `make signoff` call made them. The
step gave the following lines.

::

   slice_eco                 OPEN     SIGNOFF OPEN, 29 passed; open: slack; pending slice_eco:slack
   salerno_vse_eco           OPEN     SIGNOFF OPEN, 30 passed; open: levels; pending salerno_vse_eco:levels
   port-skew                 OPEN     ... worst +70.8 ps (u_slice2 from FF); pending port_register_skew
   flat-timing-rev           OPEN     ... setup -6.7 ps at func SS; pending flat_timing_rev
   open:   slice_eco (slice_eco:slack), salerno_vse_eco (salerno_vse_eco:levels), port-skew (port_register_skew), flat-timing-rev (flat_timing_rev)
   failed: none
   NOT SIGNED OFF: 4 open, 0 failed, 17 passed

The other 17 steps passed, among them both base sign-off runs, the scan
flush and four-state checks of both levels, flat timing at the base
period, and the revision's touched cells, SLVT share, clock arrivals and
boundary split. The step exits with status 1, so such a call of make
fails.
