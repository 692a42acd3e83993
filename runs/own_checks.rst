=========================================
Own checks on the final netlists
=========================================

1. Result
=========

The project's own checks ran on the final netlists and layouts of both
levels, as `make` targets of checks/netsim.mk and checks/timing.mk. The
following table gives each result and the layout it ran on.

SLICE_TABLE

2. Refusals of bad inputs
=========================

Each check was run once on a broken copy of its input, through its `-bad`
target, and refused it for the stated reason. The following table gives
the copies and the messages.

=================== ====================================================== ==============================================================
Target              Broken copy                                            Message
=================== ====================================================== ==============================================================
scan-flush-bad      One stage of chain 0 cut out, its SI on its own QN     1 of 8351 scan flops are on no chain
scan-flush-bad      One flop of chain 0 with SE tied low                   1 of 2 chains mismatch: scan_out[0]
four-state-bad      The `bc_credit` register with D on its own QN          unknown bc_credit cone registers
flat-timing-bad     No slice SPEF, and a netlist with no slice module      no SPEF, unlinked instances of slice
port-skew-bad       The top's parasitics without the slice's               loaded drivers lack parasitics
vt-mix-bad          A cell of no known threshold flavour                   no known threshold flavour
utilization-bad     A floorplan database given as a final layout           instances are not placed
=================== ====================================================== ==============================================================

The netsim refusals ran on the slice netlist of the first slice run. The
timing refusals ran on the development inputs of the scripts (placed
databases with parasitics estimated from global routes).

3. What the checks do not see
=============================

The scan flush runs without delays, so it sees no hold, skew or missing
lockup latch, and it tests shift only. Verilator is two-state, so a floating
scan input is caught by the netlist trace alone. The four-state check holds
the inputs at 0 and applies no traffic for 300 core cycles after the
power-on reset, and it checks the control outputs and the register behind
each of them. Flat timing reads the top's SDC, and the reference pin of the
port budgets can then lie inside a slice, since the slices' registers count
toward the mean.
