=========================================
Top-level congestion at the spine
=========================================

1. Result
=========

The first global route of the top, with `u_ilv` placed freely, ended with 24
overflowing edges after 50 further iterations, and the estimated slack fell
to about -1.8 ns. The congestion report named the gather and FIFO nets of
the interleaver (`u_ilv.fifo_data`, `u_ilv.u_fifo.g_entry[*].entry_clk`) and
the slices' `dr_data` nets.

2. Cause and fix
================

The interleaver's FIFO holds about 6,100 flops. The placer drew them toward
the drain pins of the slices, so they filled the 12 um spine that also
carries the broadcast and drain wiring. `u_ilv` is now fenced into a 36 um
strip at the east edge, beside the output pins, and the fence is removed
before repair so that repair buffers are not pushed out of it.

3. Outcome
==========

The following table gives the top's global route before and after.

=================== ============ =====================
Run                 Overflow     WNS at 0.874 ns
=================== ============ =====================
u_ilv placed freely 24           about -1.8 ns
u_ilv in east strip 0            +74.9 ps
=================== ============ =====================

The strip leaves a column of only about 5 um between the line-buffer macros
and the slices, since the placer counts the soft blockages of the
line-buffer channels against the fenced area. A fence for `u_fmt` and `u_cfg`
made global placement diverge and was dropped.
