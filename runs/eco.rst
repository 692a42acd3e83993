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
Same database read again from disk    -7.0 reads -20.6 ps              Pin swap left out: sign-off's SPEF holds
                                                                       each net's pins in their old order
Capture flops of the 50 endpoints     -20.6 to -17.4 ps at the         No flop swaps for setup: the SLVT flop's
under +10 ps swapped to SLVT          flops, clock pins of whole leaves clock pin loads its leaf, and the launch
                                      later                            flops on it are clocked later
Gate cloning or load splitting        -20.6 to -5.7 ps each, 5 clones  Cloning kept for the high-fanout gates
added                                 or 4 buffers
===================================== ================================ ===========================================

The margin of 10 ps covers the nets that the stage reroutes, whose wires
are new after the round, and the neighbours' nets that the router rips up.
It asks the repair to treat 354 endpoints, against 269 at 5 ps.

3. First attempt at round 1
===========================

The first attempt at round 1 threshold-swapped, sized and cloned in one
run (moves `vt_swap,sizeup,clone`, margin 10 ps). Its repair changed 944
cells: 637 threshold swaps, 190 resizes, 7 clones, 107 moved and 133
reconnected cells. The 437 cells that were not merely swapped had 3,707
neighbours, whose signal nets lost their wires too, so that 3,203 nets
were rerouted. The router stopped once on DRT-1231 (the scan input of
`p3_old_argb[1]` in view 1, bank 1), started again with that net rerouted,
and then kept 264 markers from its sixth pass to its 64th, so the stage
failed and wrote no database (about 50 minutes).

::

   [INFO DRT-0199]   Number of violations = 7789.    (passes 0 and 1 of the first start: 7789, 503)
   [ERROR DRT-1231] Pin u_splat.g_view\[1\].g_bank\[1\].u_bank.p3_old_argb\[1\]$_DFF_P_/SI does not have access point
   [INFO DRT-0199]   Number of violations = 264.     (second start: 8055, 765, 510, 268, then 264 to the end)
   Error: eco.tcl, 420 eco: the router left 264 violations

Of the 264 markers, 186 lie on a net of more than 16 pins and 60 touch a
supply net. The most frequent nets are the scan-enable nets of the clock
gates (`net6018` with 88 pins, `net6019` with 66, `net6036` with 69,
`net5979` with 59), which the neighbour rule of the stage had rerouted
across the whole slice because one of their clock gates stood beside a
resized cell. Such a net cannot be threaded again through the kept wires
of the others.

Two changes followed. The stage takes ECO_NEIGHBOUR_NET_PINS (default 0,
every neighbour's net rerouted, as in the base), and the rounds keep the
wires of neighbours' nets with more than 16 pins. The changes of a changed
cell's own nets are unaffected. The work is split as well: round 1 only
swaps thresholds, which keeps every wire, and sizing and cloning follow in
round 2 on the few paths that are left, so that far fewer nets move at
once.
