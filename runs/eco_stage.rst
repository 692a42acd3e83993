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

==================== =============================== ================================================
Variable             Run value                       Meaning
==================== =============================== ================================================
ECO_SIGNOFF          build/signoff_base/slice        Sign-off run on the final database (empty: the
                                                     final stage's own extraction at every corner)
ECO_FUNC_SDC         constraints/slice/func.sdc      SDC of mode func, which sets the period
ECO_SHIFT_SDC        constraints/slice/shift.sdc     SDC of mode shift
ECO_SETUP_MARGIN     5.0                             Setup margin in ps
ECO_HOLD_MARGIN      5.0                             Hold margin in ps, both modes
ECO_CLOCK_NETS_slice the p6_clk leaf of view 0 bank 0 Leaf clock nets whose drivers may move
ECO_TOUCHED_LIMIT    1.0                             Cells the ECO may touch, in percent
==================== =============================== ================================================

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
