=========================================
Own checks on the final netlists
=========================================

1. Checks and bars
==================

The project's own checks measure what the sign-off command does not: the
scan flush and four-state reset of the final netlists, flat timing across
the slice boundary, the clock skew between the registers on either side of
it, the threshold mix, the starting utilization and the cells that the ECO
stage and rounds touched. They run as `make` targets of checks/netsim.mk,
checks/timing.mk, flow/revision.mk and the Makefile, and `make signoff`
runs every one of them after the sign-off runs. The following table gives
the bar of each check that judges a figure, its source and the key under
which a miss may stand in signoff/pending.

================================ =========================================== ============================ ==================
Check                            Bar                                         Source                       Pending key
================================ =========================================== ============================ ==================
flat-timing                      Setup and hold slack at least 0 in every    Sign-off's slack bar, on the flat_timing
                                 mode and corner, and the flat slack at most flat design
                                 5 ps below the lower of both levels' own
flat-timing-rev                  The same at the ECO periods                 Specification, section 16.1  flat_timing_rev
port-skew                        Mean skew and widest single register pair   Own aim (Release 1.0 run     port_register_skew
                                 across every slice boundary within 45 ps,   record, section 5)
                                 mode func, at SS, TT and FF
vt-mix                           SLVT at most 28% of each level's cells      Specification, section 16.3  vt_mix
vt-mix-rev-slice, vt-mix-rev-top SLVT at most 32% of the level's cells       Specification, section 16.3  vt_mix_rev
utilization                      Starting utilization of the slice 52%,      Specification, section 13.1  utilization
                                 within one point either way
================================ =========================================== ============================ ==================

The flat slack may lie at most 5 ps below the lower of the two levels' own
worst slack in the same mode and corner, each taken from the level's
sign-off run. A small difference is expected, because in the flat session
the port budgets count from the mean arrival of every core_clk register,
the slices' included, while each level's run counts from its own
registers. In the release run the flat setup slack at func SS lay 1.6 ps
below the top's own and equal to the slice's. The clean build read 10.5 ps
below and the closure pass 20.6 ps below, both because the slice clock pins
were fed away from the top's mean (Clean build record, section 4), which is
the fault that this comparison is there to find. A flat slack above the own
figures is not judged, since each level sees the other side of the boundary
only through the slice's timing views and the port budgets, which are meant
to be pessimistic. In the release run the flat setup slack at func FF lies
15.5 ps above the top's own.

The slice outline is derived at the starting utilization of 52% and
snapped to four sites and two rows, which raises the figure by at most
about 0.3 point at the slice's size. The check allows one point either way,
the point by which the CI floorplan check lets the placed slice lie below
its starting utilization. The final utilization of both levels is listed
beside it and not judged.

Within each level, the spread of the port registers about the mean arrival
of their clock is listed and not judged, because the sign-off clocks check
holds these registers to its own bar at every level.

2. Verdicts
===========

Each check prints its figures and ends with one verdict line, which it also
writes to build/verdicts under its own name (build/verdicts/port-skew, for
example). The line holds the verdict, the check's name, the figures and,
for a miss, what was missed and the pending key. The verdicts follow those
of the sign-off command, as listed in the following table.

======= =========================================================================== ===========
Verdict Meaning                                                                     Exit status
======= =========================================================================== ===========
PASS    Every bar is met.                                                           0
OPEN    A bar is missed, and the check's key stands in signoff/pending as a row     0
        of the project's own, whose key has no colon.
FAIL    A bar is missed and its key has no row, or the check could not measure or   1
        judge: a session, report, summary line or level's figure is missing, or
        the pending list cannot be read.
======= =========================================================================== ===========

A check that passes while its key still has a row prints a note that the
row should be removed. The scan flush, four-state and touched-cell checks
and boundary-split-rev have no pending key, so every miss of theirs fails.

`make signoff` first empties build/verdicts. The verdict of each sign-off
run is read from its report.json together with the run's exit status.
SIGNOFF PASS gives PASS, SIGNOFF OPEN gives OPEN with each open check as
its key (slice_eco:slack, for example), and any other verdict, or an exit
status that disagrees with the report, gives FAIL. A check without a
verdict of its own gets a PASS line when it passed and none otherwise.
Under `make signoff`, every step exits 0 once its line is written, so that
a failed run or check stops no step after it. The last step,
signoff-verdict, starts when every other step has ended, also under
`make -k` when one of them failed, and prints the table of all steps. A
step without a line counts as FAIL. The call exits non-zero unless every
line is PASS, since an open item is not signed off, and its last lines
name the open items with their keys and the failed steps.

3. Results on the release databases
===================================

The judging checks ran on the release run's databases and sign-off runs
(Release 1.0 run record). The base checks ran with `make -j2 flat-timing
port-skew vt-mix utilization` at 4 threads, which ran all twelve timing
sessions again and gave the release run's figures. The revision's flat
timing ran on copies of the release run's two revision sign-off runs, with
the ECO SDCs, and the revision's Vt mix on the revision databases as those
runs exported them. The following table gives the verdict lines.

================= ================================================================================
Check             Verdict line
================= ================================================================================
flat-timing       PASS: hold 7.3 ps (func FF), setup 9.5 ps (func SS), 0.0 ps below the own at
                  worst
port-skew         OPEN: boundary means +1.9 to +33.6 ps, single pairs -43.5 to +70.8 ps; single
                  pair skew over the aim of 45 ps in 7 of 24 groups, worst +70.8 ps (u_slice2
                  from FF); pending port_register_skew
vt-mix            PASS: slice SLVT 13.54%, salerno_vse SLVT 10.29% of the cells, limit 28%
utilization       PASS: slice 52.23% at the start, target 52% within 1 point (final slice 56.3%,
                  salerno_vse 80.6%)
flat-timing-rev   FAIL: hold 7.3 ps (func FF), setup -17.5 ps (func SS), 0.0 ps below the own at
                  worst; setup -17.5 ps at func SS; flat_timing_rev is not in signoff/pending
vt-mix-rev-slice  PASS: slice SLVT 15.22% of the cells, limit 32%
vt-mix-rev-top    PASS: salerno_vse SLVT 10.47% of the cells, limit 32%
================= ================================================================================

The revision's flat timing misses on the slice revision's own paths, the
worst from `u_slice1/u_splat.g_view[1].g_bank[1].u_bank.g_scale[2].rows[30]`
into `u_slice1/ram_wr_data[211]`, with the flat slack equal to the slice's
own (-17.5 ps). signoff/pending has no row flat_timing_rev, so the check
fails. With such a row it reads OPEN. boundary-split-rev ran on the same
copies and gave the top's parts of specification section 16.2.

The verdict step, run on these lines and on the verdicts of the release
run's four sign-off runs, ended as follows.

::

   open:   salerno_vse_eco (salerno_vse_eco:levels), port-skew (port_register_skew)
   failed: slice_eco, scan-flush-slice, scan-flush-top, four-state-slice, four-state-top, touched-slice, touched-top, touched-rev-slice, touched-rev-top, boundary-split-rev, flat-timing-rev
   NOT SIGNED OFF: 2 open, 11 failed, 7 passed

slice and salerno_vse read PASS. slice_eco reads FAIL because its release
report failed the record check as well as slack (Release 1.0 run
record, section 4). The scan flush, four-state and touched-cell checks and the
revision's touched cells and boundary split were not run here, so they
have no line and count as failed. `make signoff` itself was not run.

4. Results of the first runs
============================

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

5. Refusals of bad inputs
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

Each judgement was then refused once on the release databases and results
of section 3, against an empty pending list, so that a miss fails whatever
signoff/pending holds. The following table gives these refusals, each from
the target named, and those of the verdict step.

=================== ====================================================== ==============================================================
Target              Bad input                                              Message
=================== ====================================================== ==============================================================
flat-timing-bad     Flat results with setup -5.0 ps at func SS             FAIL flat-timing: ... setup -5.0 ps at func SS
flat-timing-bad     Both levels' reports with every slack 1 ns higher      FAIL flat-timing: ... func SS setup 1000.0 ps below the own,
                                                                           over 5 ps
port-skew-bad       Boundary aim of 20 ps                                  FAIL port-skew: ... mean skew over the aim of 20 ps in 10 of
                                                                           24 groups
vt-mix-bad          Signed-off slice at a limit of 10%                     FAIL vt-mix: slice SLVT 13.54% of the cells, limit 10%; slice
                                                                           over 10%
vt-mix-rev-bad      Base slice at a limit of 10%                           FAIL vt-mix-rev-slice: ... slice over 10%
utilization-bad     Slice floorplan against a target of 60%                FAIL utilization: slice 52.23% at the start ... slice outside
                                                                           59% to 61%
signoff-verdict-bad Every line PASS                                        SIGNED OFF, exit status 0
signoff-verdict-bad One line FAIL (vt-mix)                                 failed: vt-mix, exit status 1
signoff-verdict-bad No line for flat-timing-rev                            flat-timing-rev FAIL no verdict, exit status 1
signoff-verdict-bad One line OPEN (port-skew)                              open: port-skew (port_register_skew), exit status 1
=================== ====================================================== ==============================================================

6. What the checks do not see
=============================

The scan flush runs without delays, so it sees no hold, skew or missing
lockup latch, and it tests shift only. Verilator is two-state, so a floating
scan input is caught by the netlist trace alone. The four-state check holds
the inputs at 0 and applies no traffic for 300 core cycles after the
power-on reset, and it checks the control outputs and the register behind
each of them. Flat timing reads the top's SDC, and the reference pin of the
port budgets can then lie inside a slice, since the slices' registers count
toward the mean.

The boundary's single pairs are bounds taken from the earliest and latest
registers on either side of each slice port group, not from registers that
share a path, so they can overstate a pair's skew. boundary-split-rev
measures the top's part of each slice port group and judges no margin.
