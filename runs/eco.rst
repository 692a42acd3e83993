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
