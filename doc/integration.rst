===============================
salerno-vse integration notes
===============================

1. Design
=========

salerno-vse is delivered as one hard block, `salerno_vse`, which contains
four copies of the hard partition `slice`. The ports, registers and reset
behaviour are specified in the interface specification. This note gives what
chip integration must provide around the block.

2. Clocks and resets
====================

The block needs the clocks of the following table. The two functional clocks
are asynchronous to each other.

=========== ============ ============ ==========================================
Clock       Base         ECO          Source
=========== ============ ============ ==========================================
core_clk    1.144 GHz    1.188 GHz    Twice the panel pixel rate
olink_clk   286 MHz      297 MHz      Output link, a quarter of core_clk
scan clock  100 MHz      100 MHz      Tester, on both clock ports in shift mode
=========== ============ ============ ==========================================

Both resets are low active and may be asserted at any time. Each must be
held for at least one cycle of its own clock, and the clock must run while
it is asserted, since every register resets synchronously. At power-up both
must be asserted together for at least 64 `core_clk` cycles (16 `olink_clk`
cycles), so that the crossings between the domains start from a reset state
on both sides.

3. Start-up
===========

After both resets the output side runs the reset timing (3840 x 2160 in
2200 x 2250 clocks). Configuration packets on the input link then load the
registers, and a write to SRCR with IMR set applies them. The output side
applies the first set that it receives after an output-link reset at once and
later sets at the end of a frame. A system that programs a smaller panel
should therefore write the registers, reload at once, wait about 600 core
cycles for the slices to finish their post-reset clear, and then reset the
output link once, so that the new timing applies from the first frame.

4. Timing budgets
=================

The input link pins leave 35% of the core period to the block: the upstream
drives with an output delay of up to 65% of the period. `in_ready` is
registered and leaves 65% of the period to the upstream. The output link is
timed against `olink_clk` with 40% of its period outside. The scan ports take
30% of the period on each side. The constraints are in constraints/ by level
and mode, and each timing exception there carries its reason.

5. Physical views
=================

The top is a 2:1 rectangle with the input link on the west edge, the output
link on the east edge, and clock, resets and scan on the south edge. Signals
use M1 to M7. The supply grid uses M8 and M9, with the supply pins on M9, so
the parent grid joins it on M9. The static drop budget of the block is 2% of
the supply at the top and 1% in the slices, which add up to the 3% of the
whole rail.
