=========================================
ECO stage on the routed slice
=========================================

1. Stage
========

The ECO stage takes a level's final database and repairs what sign-off
still misses there, with sign-off's own parasitics of that database read at
SS, TT and FF. Hold is repaired first in mode shift, then slew and
capacitance, setup and hold in mode func, each only where the worst slack
is under its margin. The drivers of named leaf clock nets are moved to the
middle of their sinks. Every cell that the repair left as it was is locked
during legalization, so only new, resized and named cells move, and only
the nets at their pins lose their wires. Fill goes back ahead of the router.
Global route then routes the changed nets, and the detailed router routes
them with every other wire kept. The stage writes eco.odb, eco.def, eco.v
and eco.spef beside the final database, and `make eco-slice` streams
eco.gds from the DEF.

The settings that change with the revision are make variables, listed in
the following table with the values of the run below.

==================== ================================ ================================================
Variable             Run value                        Meaning
==================== ================================ ================================================
ECO_SIGNOFF          build/signoff_base/slice         Sign-off run on the final database (empty: the
                                                      final stage's own extraction at every corner)
ECO_FUNC_SDC         constraints/slice/func.sdc       SDC of mode func, which sets the period
ECO_SHIFT_SDC        constraints/slice/shift.sdc      SDC of mode shift
ECO_SETUP_MARGIN     5.0                              Setup margin in ps
ECO_HOLD_MARGIN      5.0                              Hold margin in ps, both modes
ECO_CLOCK_NETS_slice the p6_clk leaf of view 0 bank 0 Leaf clock nets whose drivers may move
ECO_CLOCK_SLEW       57.0                             Clock pin slew in ps over which the stage lists
                                                      pins on other nets
ECO_TOUCHED_LIMIT    1.0                              Cells the ECO may touch, in percent
==================== ================================ ================================================

The stage refuses a sign-off run whose report.json does not name the hash
of the final database as it stands, since its parasitics would then belong
to another layout. The ECO revision's SDCs at 0.8418 ns and 3.367 ns are
not written yet. They are passed as ECO_FUNC_SDC and ECO_SHIFT_SDC once
they are.

2. Cause of the 767 broken nets
===============================

The first hold and clock-slew ECO on the routed slice extracted parasitics
in the same session as its repair, and only then routed. OpenRCX rewrites
the wire of every net in memory while it extracts (it orders each wire
into paths and drops the router's patch rectangles), and the database in
memory then no longer holds the router's wires. The detailed router took
those rewritten wires as the routing of every untouched net. The final
stage avoids the same trap by writing its database ahead of extraction.

A scratch session read the slice's final database, wrote a DEF, extracted
parasitics and wrote a DEF again. The two DEFs are compared in the
following table.

========================================= ============ ============
Figure                                    Before       After
========================================= ============ ============
Lines in the DEF's NETS section           1,183,957    292,811
Patch rectangles (RECT) in wires          92,187       0
Nets with two vias stacked without a
point between them                        n/a          36,885
========================================= ============ ============

The router's log of that attempt reads the rewritten wires as follows.

::

   Error2: bp.y() >= ep.y()( 2385 76725 ) ( 2385 76725 )       (185 zero-length segments)
   Completing 100% with 1546842 violations.                    (0th iteration)
   Error: checkConnectivity break, net _00011_
   Objs not visited:
   frPathSeg: begin (17937 14085 ) end ( 17937 14508 ) layerNum 6

`_00011_` is a D-pin net that the ECO never touched. Its rewritten wire
runs `M1 ( 17937 14085 ) VIA12 VIA23 ( * 14508 )`, an M3 segment that the
router read back onto M2, away from the via to M3. Of the 767 nets with a
connectivity break, 468 hold such a stacked pair. The other breaks follow
from the patches that are missing and from the 1.5 million markers of the
first iteration, in which the router could not tell its own wires from the
rewritten ones. The 268 nets whose wires the ECO had destroyed were not the
cause.

The fix is an order. The ECO stage reads sign-off's SPEF for timing and
extracts only after eco.odb, eco.def and eco.v are written. Two further
measures keep the untouched wires valid. The unchanged cells are locked
while the new ones are legalized, and every net at a pin of an added,
resized, moved or reconnected cell loses its wire before global route. The
first attempt's placer moved cells by up to 0.8 um, and its log does not
show whether the other cells were held. A threshold swap keeps its wires,
because the three flavours share footprint and pins.

The first full run of the stage then stopped in the router's second
iteration with DRT-1231 (`p2_depth[8]$_DFF_P_/SE does not have access
point`), at an untouched flop beside the new hold buffers, whose net the
router had ripped up near a marker. The stage now also reroutes the signal
nets of every cell that abuts a changed one (1,259 cells, which took the
rerouted nets from 227 to 1,535), and should the router still stop so, it
destroys the named nets' wires and starts again, three times at most. The
second run needed no restart.

3. Run on the slice
===================

The stage ran on the slice's final database of runs/first_signoff.rst
(section 3), with sign-off's parasitics of that run and the settings of
section 1, on 2 threads, with the script of commit e523c73:

::

   make THREADS=2 ECO_SIGNOFF=build/signoff_base/slice build/slice/eco.gds

It found the two scan links of the shift miss and 65 further endpoints
under the 5 ps margin at FF, and moved the leaf driver of the one clock net
of the slew miss. Setup (+9.6 ps), slew and capacitance needed no repair,
so the sizing and threshold-swap steps did not run. The log reads as
follows.

::

   eco: mode shift corner FF setup 4503.1 ps hold -1.1 ps
   [INFO RSZ-0032] Inserted 68 hold buffers.
   eco: added           68
   eco: moved            1 {clkbuf_2_1__f_u_splat.g_view\[0\].g_bank\[0\].u_bank.p6_clk}
   eco: 1259 cells beside the changed ones
   eco: 1535 nets to reroute
   eco: 76924 of 77058 fill cells back in their places
   [INFO DRT-0199]   Number of violations = 2441.   (iterations 0 to 5: 2441, 186, 86, 2, 2, 0)
   [INFO ANT-0002] Found 0 net violations.
   time: slice eco 2731 s

The stage took 2,731 s, of which pin access took 14 min and the detailed
route 25 min. The router's DRC report is empty and its log holds no
connectivity break. The GDS was streamed from eco.def with the same two
warnings as the final GDS.

Sign-off judged the ECO outputs with `signoff run build/eco/slice_eco.toml
--only routing,timing,clocks,electrical --out build/signoff_eco -j 2`.
signoff/slice.toml names the final database and GDS in [files], and -D
sets only [vars], so the run used a local copy under build/ (not
committed) whose [files] name build/slice/eco.odb and eco.gds. Its results
are given in the following table.

============ ========== ===================================================================
Check        Result     Items
============ ========== ===================================================================
routing      PASS 6/6   0 of 64,287 signal nets open, 0 violations, 0 shorts
clocks       PASS 10/10 clock pin slew 52.3 ps at TT (limit 60), port register skew 14.9 ps
electrical   PASS 13/13 no slew or capacitance over its limit
slack        FAIL 34/36 hold/func/FF -3.8 ps on 1 endpoint, hold/shift/FF -3.8 ps on 3
parasitics   PASS 3/3
corners      PASS 11/11
constrained  PASS 19/19
sdc          PASS 20/20
============ ========== ===================================================================

4. Before and after
===================

The slack of both databases was timed by `make eco-timing-slice`
(flow/common/eco_timing.tcl), each with sign-off's parasitics of that
database, at the slow corner for setup and at both corners for hold. The
ECO period is timed with the func SDC at 0.8418 ns, whose port budgets
follow the period. The figures are given in the following table, in ps.

=============================== ============ ============
Figure                          Before       After
=============================== ============ ============
WNS at 0.874 ns, SS             +9.6         +9.6
TNS at 0.874 ns, SS             0            0
WNS at 0.8418 ns, SS            -22.6        -22.6
TNS at 0.8418 ns, SS            -1,812.8     -1,791.9
Hold, func, SS                  +28.7        +28.6
Hold, func, FF                  +1.1         -3.8
Hold, shift, SS                 +13.3        +13.3
Hold, shift, FF                 -1.1         -3.8
Clock pin slew at TT (sign-off) 62.2         52.3
Router violations (sign-off)    0            0
=============================== ============ ============

Both scan links of the shift miss now pass. The new misses start at flops
of the leaf whose driver was moved. Its sinks now stand under sign-off's
worst clock pin slew of 52.3 ps at TT (12.9 ps at FF at `history_argb[62]`),
and their clock arrives earlier, since the wire from the driver adds only
1.4 ps at FF. The worst path runs from
`history_argb[62]`, whose clock arrives at 135.0 ps, through three hold
buffers to `history_argb[94]`, clocked from the p7_clk leaf at 206.1 ps,
and misses by 3.8 ps. The stage repaired hold before it moved the driver,
and the moved net's sign-off parasitics no longer applied, so the stage
could not see the change.

5. Open points
==============

The following items failed or were not checked.

* Hold at FF misses by 3.8 ps after the ECO (section 4). The next round
  must time the moved leaf before the hold repair, or run the stage again
  on eco.odb with sign-off's parasitics of it.
* The touched-cells check (`make touched-slice`) fails on this result.
  Of 67,902 cells, 139 (0.205%) were touched: 68 added, 1 moved and 70
  reconnected to the new buffers, none removed, resized or swapped. The 8
  macros and every clock-tree cell but the named driver are unchanged, but
  the router rewired two clock nets that were not named while it repaired
  markers near the new cells, `clknet_3_5__leaf_...g_bank[1].u_bank.p0_clk`
  and `clknet_3_2_0_...g_bank[0].u_bank.p0_clk`. Sign-off's clock latency
  and skew did not change (262.6 ps and 69.4 ps).
* `make touched-bad` refused a copy with a tile macro moved by one row and
  the root clock buffer resized, a missing database and an unreadable one,
  each for its reason.
* The setup, slew, threshold-swap and DRT-1231 restart steps of the stage
  did not run, and neither did the fall-back to the final stage's own
  extraction. The top level's ECO was not run.
* eco.gds was not judged by drc or lvs, and gatesim, equiv and flat timing
  were not run on the ECO netlist. The slice's LEF and Liberty views were
  not written from eco.odb, so the top still sees the final slice.
* The timer gives a pin's slew as the worst of the loaded corners, so the
  stage's list of clock pins over ECO_CLOCK_SLEW is at SS, not at TT.
* The stage is not part of `make signoff` yet. Wiring it in takes
  `signoff-slice` on `eco-slice touched-slice` and [files] in
  signoff/slice.toml on eco.odb and eco.gds.
