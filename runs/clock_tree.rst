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
