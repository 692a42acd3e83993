=======================================
Trial placement of both levels at SS
=======================================

1. Runs
=======

Both levels were synthesized from the full RTL, given scan flops, floorplanned,
placed, repaired, legalized and routed globally, and timed at the slow corner
with 5% derates, ideal clocks and the setup uncertainty of 26.2 ps, at the
base period of 0.874 ns and at the ECO period of 0.8418 ns. The top was placed
with the slice's placed abstract. The figures are in the run table.

2. Cell counts and views per slice
==================================

The first synthesis gave the following counts, against the plan's estimates.

============ =========== ============= =============================
Level        Cells       Plan          Share of SLVT after repair
============ =========== ============= =============================
slice        51,273      27,000        12.5%
salerno_vse  23,179      16,000        14.7%
Design       228,271     124,000       n/a
============ =========== ============= =============================

The four bank pipelines of a slice take 25,600 cells, because each holds ten
8x8 products (eight colour products and the two of stage P2), and the splat
front, disparity and issue units another 12,000. With VIEWS_PER_SLICE = 1 a
slice would come to about 30,000 cells, nearer the estimate, but the panel
would have four views and the design 24 macros, against the eight views and
40 macros that the design must have. VIEWS_PER_SLICE therefore stays at 2, and
the counts stay above the estimates by the figures above. Nothing was padded
or cut.

3. Worst paths
==============

At the top the worst path at 0.8418 ns is the `in_ready` register to its pin,
which meets with 86.2 ps against the 65% output budget:

.. code-block:: text

   u_fmt.in_ready$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)   77.5
   u_fmt.cell_650/Y (INVx1_ASAP7_75t_R)                116.0
   place3845/Y (BUFx3_ASAP7_75t_L)                     160.3
   in_ready (out)                                      182.3
   output external delay                              -547.2
   slack (MET)                                          86.2

In the slice the worst paths at global route are the static `slice_id`
register, which fans out through three buffer levels into the view-factor
rows of `disparity` (240 ps of buffering, -41.7 ps), and the coverage
product of stage P2 in `bank_pipe` (-36.2 ps):

.. code-block:: text

   u_splat.g_view[0].u_disparity.slice_id[1]$_DFF_P_/QN     58.8
   place6491/Y (BUFx6f_ASAP7_75t_L)                        132.2
   place6490/Y (BUFx5_ASAP7_75t_L)                         199.4
   place6489/Y (BUFx3_ASAP7_75t_L)                         331.0
   ...
   u_splat.g_view[0].u_disparity.d0_shift[18]$_DFF_P_/D    832.3
   slack (VIOLATED)                                        -41.7

Both lie within the gate of 5% of 0.8418 ns (-42 ps). The `slice_id`
fan-out was then cut by a register copy for each layer in `disparity`, and
the slice was run again (rows marked (2) in the run table). The worst slack at
global route went from -41.7 ps to -38.1 ps, and the worst paths are now the
fraction product of `disparity` (-38.1 ps) and the composite product of
`tile_drain` (-34.9 ps). The P2 product of `bank_pipe` has no margin left for
the ECO.

4. Floorplan
============

The slice outline follows from the scan netlist and macros at 52% starting
utilization: 168.5 x 113.9 um, against the plan's 128 x 86 um, because of the
larger cell count. The eight tile macros lie in facing pairs along the edge
away from the spine, with soft blockages over their pin channels. The top die
is a 2:1 rectangle around the 2 x 2 slice array on the 12 um spine, with the
line-buffer rows flush with the north and south core edges in the west region
and `u_ilv` in the east. Global routing of both levels ended with no
overflow. The layout pictures are layout_top.png and layout_slice.png.

The west region of the top, west of the slice array, is 105.9 x 240.3 um and
holds the eight line-buffer macros (11,236 um2). Its 7,377 standard cells take
1,146 um2, 8.1% of the free area, so `u_split`, the head of the broadcast and
the hold buffers of the macro inputs have room there.

5. Not checked
==============

No clock tree was built, so hold, clock skew and port-register skew were not
judged. Slack at global route rests on estimated parasitics. The macro
timing views are typical only and carry a 10% derate, so the figures are
estimates.
