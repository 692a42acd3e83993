=============================================================
Release 1.2 run: the mended RTL laid out anew
=============================================================

1. Run
======

The release 1.2 run laid out the RTL of the reset and reload mends
(specification, section 15, items C8 to C10) at both levels and built both
revisions in a fresh clone whose build folder was an empty folder, with one
call of make:

::

   make -k -j2 signoff handoff THREADS=6 SIGNOFF_FLAGS=--record

The call ran at commit 2c8c071 from 00:08:15 to 03:33:48 UTC on
2026-12-24 (3 h 26 min, 12,333 s). A first call at commit 5c7f4f8, started
at 23:56 UTC, was stopped after the slice's floorplan. The mended netlist's
51,494 cells gave a slice of 168.912 x 113.940 um at the starting
utilization of 52%, above the slice's die area goal (19,081.2 um2) and,
through the two slice rows, the top's (118,623.5 um2). Commit 2c8c071
sets the starting utilization to 52.5%, which derives the outline of the
freeze, 168.264 x 113.400 um, at 52.7% of the core.

While the call ran, the clone was brought to later commits, which change
the bench, its cases, the documents, design.json's list of bench runs,
signoff/pending and designs/slice.json, and none of the files that the
layout reads (RTL, flow, constraints, Makefile and checks). It was at
commit a28c353 before its first sign-off run, so every sign-off run read
the bench of the mends and of the rate figure. The stage times are given
in the following table.

=================== ============ ============ ===================================
Stage               Slice        Top          Note
=================== ============ ============ ===================================
synth               123 s        44 s
floorplan           42 s         54 s
gplace              268 s        81 s
repair              43 s         22 s
detail              57 s         67 s
cts                 228 s        545 s        Top: slice feed trim included
groute              263 s        514 s        Top: 706 hold buffers
route               1,178 s      1,249 s
final               84 s         75 s
eco                 737 s        833 s
rev1                214 s        127 s
rev2                726 s        n/a
rev3                546 s        n/a          Register swaps included
rev4                730 s        n/a          Sizing session included
rev5                714 s        n/a          Sizing session included
=================== ============ ============ ===================================

The rounds ran without the named nets of the release 1.1 layout, whose
names change with every synthesis (flow/revision.mk). Round 1 took the
slice from -22.1 ps to -6.4 ps at 0.8418 ns, round 2 to +0.2 ps, round 3
to +5.0 ps, round 4 to +9.2 ps and round 5 to +10.1 ps on sign-off's
extraction of each (salerno-vse runs, section 1; rounds 2 to 4 timed after
the run). The top's global route took 514 s,
against 2,264 s in the release 1.1 run, with 706 hold buffers against 911.

2. Stale pending rows
=====================

The slice revision's first sign-off run in the call read signoff/pending of
commit a28c353, whose row slice_eco:slack names the miss of the release 1.1
layout. The slack check then failed on that row:

::

   FAIL  slack        36 of 37 items passed, 123 s
           fail pending/*: nothing fails under the pending row slice_eco:slack: remove the row

Commit 7738648 removed that row and the row salerno_vse_eco:levels, which
followed from it. The run was stopped, and the same command was run again
in the clone with --record (02:21:10 to 02:37:54 UTC), before the top
revision's sign-off started. The call's closing table, made from the
stopped run's verdict, therefore read slice_eco as failed (section 4).

3. Sign-off
===========

The bench of designs/slice.json still named the twelve runs of release
1.1, so the slice's two sign-off runs in the call left out the cases
`reload_cancel`, `reset_pulse` and `marker_reset`, which the top's runs
held. Commit 9ecb0ab gives the slice the same runs as the top, and
`signoff run` was made again on signoff/slice.toml and
signoff/slice_eco.toml with --record, at commit b7211fe, after the call.
The last lines of the four runs that stand read as follows.

::

   SIGNOFF PASS slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS salerno_vse: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS slice_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS salerno_vse_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

The lock check had no locked limits to compare in the release clone and
was not applicable. The verdicts and main figures are given in the
following table, at the slow corner unless another is named.

========================= ================= ================= ================= =================
Figure                    slice             salerno_vse       slice_eco         salerno_vse_eco
========================= ================= ================= ================= =================
Verdict                   SIGNOFF PASS,     SIGNOFF PASS,     SIGNOFF PASS,     SIGNOFF PASS,
                          27 checks passed  28 checks passed  28 checks passed  29 checks passed
Period                    0.874 ns          0.874 ns          0.8418 ns         0.8418 ns
Setup                     +10.1 ps          +6.9 ps           +10.1 ps          +11.0 ps
Hold                      +8.8 ps           +3.3 ps           +8.8 ps           +3.3 ps
Clock latency, skew       199 ps, 50.8 ps   426 ps, 115.6 ps  199 ps, 50.9 ps   426 ps, 115.6 ps
Port-register skew        31.3 ps           66.8 ps           31.3 ps           66.8 ps
Clock pin slew at TT      51.2 ps           41.9 ps           51.2 ps           41.9 ps
Static IR drop            0.46%             1.76%             0.48%             1.81%
DRC beyond stock classes  0                 0                 0                 0
Cells, utilization        54,831, 56.3%     30,982, 80.6%     54,834, 56.3%     30,982, 80.6%
Power at TT               85.8 mW           414.8 mW          88.1 mW           425.3 mW
SLVT share (own check)    12.6%             12.5%             13.9%             12.7%
Hold repair buffers       2,108 (3.8%)      4,721 (15.2%)     n/a               n/a
Coverage, lines/branches  100%, 99.1%       99.5%, 98.9%      100%, 99.1%       99.5%, 98.9%
Mutants, all/control      93.3%, 100%       100%, 100%        93.3%, 100%       100%, 100%
========================= ================= ================= ================= =================

The hold repair buffers are counted from the flow's logs: the slice's
1,511 at the clock tree stage and 597 at global route, the top's 3,942 at
the clock tree stage, 706 at global route and 73 in its eco stage. The
slice revision's 28 checks include `frozen`, which found no change of
ports, logic, clock tree, pins, pin order or outline against the base.
The slice's figures are those of the runs made again after the call
(section 3), whose figures equal the call's runs.

After the closing table, all four configurations were run again with
--release in the clone at commit 28e58cc, each into an output folder of its
own at 3 parallel jobs, side by side, from 04:00 UTC. The record check
compared their figures with runs/signoff.csv of that commit. The slice's
two runs gave SIGNOFF PASS with the release flag set in the report:

::

   SIGNOFF PASS slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS slice_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Their record checks passed 17 of 17 items, and the runs ended at 04:41:31
and 04:40:13. The top's two runs had passed every check up to the DRC deck
at 05:15 UTC and were stopped in it, without a verdict, when the session
that ran them ended.

The top's two configurations were run with --release again in the same
clone and build folder, brought to commit edb0686 (documents only since
28e58cc), each into its own output folder at 6 parallel jobs, side by
side. salerno_vse ran from 06:12:54 to 07:00:26 UTC, salerno_vse_eco from
06:22 to 07:05:11. Both gave SIGNOFF PASS with the release flag set in the
report:

::

   PASS  drc          3 of 3 items passed, 2843 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS salerno_vse: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS salerno_vse_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

The drc and record lines are salerno_vse's. Their figures equal those of
the call's runs in the table above (setup +6.9 and +11.0 ps, hold +3.3 ps).
The record check, not applicable in the call's runs, which wrote
runs/signoff.csv, compared their figures with that file and passed, so
each counts one check more than its run of the call.

4. Own checks and the closing table
===================================

The call's closing table read as follows.

::

   open:   port-skew (port_register_skew)
   failed: slice_eco, clock-arrivals-rev-slice
   NOT SIGNED OFF: 1 open, 2 failed, 18 passed

The slice_eco line is the stopped run of section 2. The clock arrival
check of the revision found one pin over its own limit of 1 ps:

::

   summary: clock_arrivals 10748 pins compared, worst change -1.054 ps at g_drain\[1\].u_drain.fetched_even\[55\]$_DFF_P_/CLK, limit 1.000 ps, 2 resized sinks, 1 failures

The check was the only own check that could not give OPEN. Commit 21288de
lets it judge its bar with a pending key, as the others do, and lists the
miss as clock_arrivals_rev. Timed on sign-off's extraction of each round,
the pin moves with round 2: round 1 leaves every pin within +0.138 ps,
round 2 moves this one by -1.016 ps and round 4 by -1.054 ps. The pin hangs
on the gated clock net `g_drain[1].u_drain.fetch_clk_clone_1`. Which
resized, cloned or moved cell, or which rerouted neighbour, moved it was
not traced when this section was written (see section 7).

After the slice's runs of section 3, the clone was brought to commit
6558499. The clock arrival check was run there by its own command line,
with the arguments of its make target, because its target would have
remade the rounds: the runs of section 3 extracted the base again, and the
first round's stamp hashes those SPEF files with their dates. The closing
table was then made again by `make signoff-verdict`. Its last lines read
as follows.

::

   clock-arrivals-rev-slice  OPEN     worst change -1.054 ps of 10748 pins, limit 1.0 ps; 1 pins over the limit, worst -1.054 ps at g_drain\[1\].u_drain.fetched_even\[55\]$_DFF_P_/CLK; pending clock_arrivals_rev

   open:   port-skew (port_register_skew), clock-arrivals-rev-slice (clock_arrivals_rev)
   failed: none
   NOT SIGNED OFF: 2 open, 0 failed, 19 passed

Every sign-off run and every other own check passed. At a limit of 0 the
check refuses the revision (`FAIL arrival at bc_credit$_SDFF_PN0_/CLK
changed by -0.014 ps`), as `make clock-arrivals-rev-bad` asks.

The other own checks gave the following figures.

================================== ================================================
Check                              Result
================================== ================================================
scan-flush-slice                   2 chains of 4,176 and 4,175 links, no mismatch
scan-flush-top                     8 chains, 426 to 9,356 links, no mismatch
four-state-slice, four-state-top   No control output unknown after the power-on
                                   reset
flat-timing (0.874 ns)             Setup +6.0 ps (func SS), 0.9 ps below the top's
                                   own; hold +3.3 ps (func FF)
flat-timing-rev (0.8418 ns)        Setup +10.1 ps (func SS), hold +3.3 ps (func
                                   FF); every mode and corner met
port-skew                          Spread at SS: slice 24.3 ps; top 28.4 ps
                                   (core_clk) and 66.0 ps (olink_clk); across
                                   the boundary means -39.1 to +27.4 ps and
                                   pairs -48.7 to +60.0 ps, SS to FF, 14 of 24
                                   groups over 45 ps
utilization                        Slice 52.68% at the start (final 56.3%)
touched-slice                      75 of 58,581 cells (0.128%)
touched-top                        124 of 41,110 cells (0.302%): 75 added, 4
                                   swapped, 45 reconnected
touched-rev-slice                  769 of 58,582 cells (1.313%): 3 added, 37
                                   resized, 711 swapped, 10 moved
touched-rev-top                    90 of 41,185 cells (0.219%), all swapped
vt-mix, vt-mix-rev                 SLVT: slice 12.64% (13.94% revision), top
                                   12.45% (12.74% revision)
================================== ================================================

Across the slice boundary the new top tree moved the means from +1.9 to
+33.6 ps (release 1.1) to -39.1 to +27.4 ps. The registers of `u_bcast`
that feed `u_slice2` and `u_slice3` arrive 29 to 39 ps after those slices'
input registers, so the pairs into those slices now cost setup margin, while
the worst pair from the slices fell from +70.8 ps to +60.0 ps.

5. Hand-off
===========

`make handoff` in the call wrote 22 files for each revision, into
build/handoff/base and build/handoff/eco, each with its SHA256SUMS list,
which `sha256sum -c` read back without a difference: the GDS, LEF and
netlist of both levels, the Liberty of both levels at SS, TT and FF, the
SPEF of both levels at SS, TT and FF, and the SDC of both modes of both
levels. None of the files is committed. The views were not timed against
sign-off as in the integration notes, section 3.3.

The pictures runs/layout_top.png (the top's eco GDS) and
runs/layout_slice.png (the slice at global route) were drawn from this
run's databases with the commands of `make pictures`, run by hand for the
reason given in section 4.

6. What failed and what was not run
===================================

- The first call was stopped after the slice floorplan (section 1).
- The slice revision's first sign-off run failed on a stale pending row
  and was stopped (section 2).
- The slice's two sign-off runs of the call left out three bench cases and
  were made again (section 3).
- The clock arrival check fails its own limit by 54 fs (section 4).
- The top's first two runs with --release were stopped in DRC without a
  verdict; the runs made again gave SIGNOFF PASS (section 3).
- The protocol models (`make model`) are outside `make signoff` and were
  not run.
- The sign-off run of the slice made again after the call writes new
  extractions into build/signoff/slice, whose SPEF files carry the date of
  their extraction. The first round's stamp hashes them, so a later call
  of make in that build folder would run the five rounds again. Since
  commit a4d1dcd the stamps hash a SPEF file without its date line.

7. Open items
=============

The run leaves the following open, each in signoff/pending with its
figure.

- port_register_skew: single pairs across the slice boundary reach
  +60.0 ps and -48.7 ps against the aim of 45 ps (section 4).
- clock_arrivals_rev: one clock pin of the slice revision moves by
  -1.054 ps against the own limit of 1 ps (section 4). The cause and the
  revision made again within the limit are given in the record Clock
  coupling in the slice revision.
- clock_skew_aim and hold_cells_aim: clock skew of 50.8 ps (slice) and
  115.6 ps (top) against aims of 45 and 60 ps, and 15.2% of the top's
  cells in hold repair buffers (section 3).
