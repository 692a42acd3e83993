=========================================
Own checks on the final netlists
=========================================

1. Result
=========

The project's own checks ran on the final netlists and layouts of both
levels, as `make` targets of checks/netsim.mk and checks/timing.mk. The
following table gives each result and the layout it ran on.

============================= ============================== =============================================================
Check                         Layout                         Result
============================= ============================== =============================================================
scan-flush-slice              slice, second run              PASS, chains of 4,176 and 4,175 stages, 0 mismatches
scan-flush-top                top, first run, with slices    PASS, 8 chains of 425 to 9,354 stages, 0 mismatches
four-state-slice              slice, second run              PASS, bc_credit and dr_valid known from cycle 2
four-state-top                top, first run, with slices    PASS, in_ready and the olink syncs known from cycle 14
flat-timing                   top and slices, first runs     Misses: setup -75.5 ps (func SS), hold -1.9 ps (func FF), hold -19.9 ps (shift SS)
port-skew                     both levels                    Top 48.6 ps from the mean (SS), slice 14.9 ps
vt-mix                        slice, second run              SLVT 12.1% of 64,151 cells, 12.0% of the area
vt-mix                        top, first run                 SLVT 7.6% of 34,642 cells, 6.0% of the area
utilization                   slice                          52.2% at the start (cells and macros), 59.8% final (with taps)
utilization                   top, first run                 80.6% final (cells, taps and slices and line buffers as macros)
============================= ============================== =============================================================

The flat timing report lists each mode and corner beside the levels' own
figures, as in the following excerpt (ps).

====== ====== ====== ======== ======== ========== ===========
Mode   Corner Check  Flat WNS Top own  Slice own  Flat - own
====== ====== ====== ======== ======== ========== ===========
func   SS     setup  -75.5    -42.3    9.6        -33.2
func   FF     hold   -1.9     0.4      1.1        -2.3
shift  SS     hold   -19.9    -19.9    13.3       0.0
shift  FF     hold   -12.6    -12.6    -1.1       0.0
====== ====== ====== ======== ======== ========== ===========

The flat setup miss is the path from a register inside `u_slice2` to
`scan_out[5]`, whose top part alone misses by 42.3 ps in the top's own run,
and the flat hold miss at the fast corner is `in_sof` into
`u_fmt.capture_sof`, 2.3 ps worse than the top reads it alone. Across the slice edges the worst setup paths have 66 ps
(into the slices) and 164 ps (out of them) at SS, and the worst hold paths
41.6 ps and 6.5 ps at FF. The scan links of mode shift are the same misses
as in the top's own run.

The slices' input registers are clocked 24 to 171 ps before the top
registers that launch their data, which costs setup into the slices and
gives hold, since each slice is fed from the tree at the flops' mean less
an insertion delay of 270 ps, while the slices' own arrival at these
registers is shorter.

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
