=========================================
Slice clock tree
=========================================

1. Result
=========

The first clock tree of the slice, built with the tile macros' clock pins
joined afterwards to the leaf net of the nearest flop, left the worst setup
path at -136.6 ps at 0.874 ns (placement estimate, slow corner). The path
ran from a tile macro's read port through the P2 coverage product of
`bank_pipe` to `p2_near`. The macro was clocked at 393 ps, 170 ps after the
flop that captured its data, and the same late clock gave its write inputs
-112.8 ps of hold at the fast corner, against the macro's 50 ps hold time.
The clock gate of each lead record missed its gating check by up to 77.8 ps,
since its enable was two comparators deep and the gate is clocked about
110 ps ahead of the flops behind it.

2. Cause and fix
================

A leaf buffer drives about 24 flops and, with the macro added, a wire to the
macro's edge, which took 90 ps in the buffer and 74 ps in the wire. Each
macro now gets a clock buffer of its own beside its clock pins, fed from the
first level of the clock gates' tree. The macros are then clocked at about
105 ps, ahead of every flop, which gives the read paths time and lowers the
hold that their inputs need.

The lead record's enable now compares both write offsets with the record
ahead of the pick, which is the same function one comparator shallower.

The first reading of the SDC after the tree took the port budgets' reference
pin before the tree's wires were estimated. The reference pin then stood at
241 ps, 50 ps before the mean arrival of the built tree, and every `bc_data`
input showed a hold miss of about 60 ps. The wires are now estimated before
the SDC is read, at the clock tree, global route and final stages.

3. Outcome
==========

The following table gives the tree's timing before repair, at the slow
corner for setup and the fast corner for hold, with placement estimates.

============================== ============ ============ ===================
Tree                           Setup WNS    Hold WNS     Latency (min, max)
============================== ============ ============ ===================
Macros on leaf nets            -136.6 ps    -112.8 ps    121 ps, 393 ps
Macro buffers, enable reworked -33.5 ps     -60.4 ps     105 ps, 343 ps
============================== ============ ============ ===================

After repair the clock tree stage ended at +1.6 ps of setup at 0.874 ns
(-30.6 ps at 0.8418 ns) and +15.0 ps of hold, and global route at -1.1 ps
and +0.3 ps with no overflow. Hold was repaired first in mode shift, which
found 7,882 scan inputs short of the 15 ps margin and took 9,963 delay
cells (7.1% of the cell area). The chains run from each flop's QN straight
to the next SI, stitched by place and not by clock branch, so almost every
link sees the spread of the tree. The slice grew from 51,080 to 62,748
cells and from 52% to 59% utilization.

The remaining setup misses are ordinary logic paths (`disparity` products,
`bank_pipe` scale rows), which timing repair after the tree takes on. The
hold figure of the second row was read with the early reference pin and is
not a property of the tree. The spread of flop arrivals, about 240 to
340 ps, comes from the tree builder's balancing of gated against free
branches and is not yet reduced.

4. Top clock tree
=================

The top's first tree took the slices as sinks, and the tree builder
balanced their views' insertion delay (147 to 284 ps at SS) by delaying
every top register: flop arrivals spread from 240 to 710 ps, and hold
repair in mode shift stopped at its buffer limit (6,368 cells) with
-132.7 ps left on the output FIFO's scan links. The macro tree of the 145
clock gates also ran long leaf wires, up to 216 ps in one leaf buffer,
because its sinks are clustered over up to 337 um.

Each trial of the following table built the tree on the same placed top
(with the slice views of the first slice run) and was read before repair,
at SS for arrivals and setup and FF for hold.

=========================================== =============== ========= ==========
Tree                                        Flop arrivals   Hold FF   Hold shift
=========================================== =============== ========= ==========
Slices as sinks, stock clustering           240 to 710 ps   n/a       -145.8 ps
Slices as sinks, macro clusters 8 / 40 um   275 to 785 ps   n/a       n/a
Slices as sinks, no insertion delay         600 to 1,125 ps -374.9 ps -374.9 ps
Slices on the clock port                    550 to 850 ps   n/a       -261.6 ps
Slices on a shared root, macro 24 / 120 um  450 to 650 ps   -123.3 ps -136.4 ps
Slices on a shared root, macro 4 / 30 um    450 to 675 ps   -96.4 ps  -163.1 ps
Slices on a shared root, macro 8 / 60 um    400 to 675 ps   -82.5 ps  -144.6 ps
Slices by arrival target, macro 8 / 60 um   400 to 675 ps   -82.5 ps  -135.1 ps
=========================================== =============== ========= ==========

The flow keeps the last row. Each slice has a buffer of its own beside its
clock pin, fed from the tree buffer whose output arrives nearest the flops'
mean (578 ps) less the slice's insertion delay, so that the slices'
registers are clocked with the top's. Every row still carries a chain of
delay buffers at the root of the register tree that matches it to the
clock gates' tree, and the spread of about 250 ps comes from there. It is
not reduced in this pass, and the top's shift-mode hold is repaired as far
as the buffer limit allows.
