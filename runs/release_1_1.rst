=============================================================
Release 1.1 run: both revisions from an empty build folder
=============================================================

1. Run
======

The release run built both revisions in a fresh clone of commit ab1802c
whose build folder was an empty folder, with one call of make:

::

   make -k -j2 signoff handoff THREADS=6 SIGNOFF_FLAGS=--record

Commit ab1802c carries the five rounds of the slice's ECO revision
(ECO revision record, section 12), the own checks that judge their bars
(Own checks record), the top's LEF and Liberty in the hand-off and the
stamps of section 2. The call started at 09:43:08 UTC on 2026-12-23 and
ended at 13:25:05 UTC, after 3 h 42 min (13,317 s). It built the slice
and the top from synthesis to their eco stages and GDS, ran `signoff run` on
signoff/slice.toml and signoff/salerno_vse.toml, the own checks of the
base, the ECO revision's rounds of both levels and its GDS, `signoff run`
on signoff/slice_eco.toml and signoff/salerno_vse_eco.toml, the own checks
of the revision, the closing table of `make signoff` and the hand-off of
both revisions. The stage times are given in the following table.

=================== ============ ============ ===================================
Stage               Slice        Top          Note
=================== ============ ============ ===================================
synth               131 s        38 s
floorplan           51 s         58 s
gplace              273 s        91 s
repair              89 s         22 s
detail              58 s         68 s
cts                 208 s        470 s        Top: slice feed trim included
groute              297 s        2,264 s      Top: most of it routed hold repair
route               1,164 s      986 s
final               80 s         61 s
eco                 619 s        760 s
rev1                182 s        125 s
rev2                643 s        n/a
rev3                615 s        n/a
rev4                923 s        n/a          Sizing session included
rev5                873 s        n/a          Sizing session included
Sign-off, base      1,004 s      2,223 s
Sign-off, revision  854 s        2,290 s
=================== ============ ============ ===================================

The sign-off times run from the time stamp of the stage's GDS to that of
the sign-off report, so they include any wait for one of the two job
slots. The slice's base row in runs/signoff.csv came out equal, figure for
figure, to the row of the release 1.0 run (setup +9.518 ps, hold
+7.708 ps, 8,044.2 um2, 284,537 um of wire). The sizing sessions of rounds
4 and 5 read rounds 3 and 4 at the figures of the ECO revision record
(section 12): -12.9 ps (TNS -140.7 ps) and -9.0 ps (TNS -16.8 ps). The
revision's sign-off read -6.7 ps (-6.688 ps) at 0.8418 ns, the figure of
round 5 in that record.

2. Make under -j2
=================

A call of make from an empty build folder at commit 86f5634 spent minutes
before its second job. Under GNU make 4.4.1 with -j, a target whose
prerequisites are still being made is considered again on every path that
reaches it. Each of the slice's five rounds named the database, the
sign-off report and the three SPEF files of the round before, so the
number of paths grew with each round. A pass over the goals of this call
with empty recipes took over 60 s at -j2 and 1 s at -j1.

The stamps now name one file of each set and hash the rest: a round names
the sign-off report of the round before and hashes its database, SPEF
files and views; the sign-off report of a round depends on its GDS alone;
the base eco stage names the first of its extractions; the abstract
stamps and the top's stage stamps name the slice LEF alone. The stamps
hash the same content as before, so a stage is redone on the same changes.
The same pass took 0.8 s at -j2 at commit ab1802c, and the call of
section 1 ran both levels' synthesis side by side from its start.

3. Sign-off
===========

Each of the four runs was `signoff run` on its configuration with
--record, made by the call. Their last lines read as follows.

::

   SIGNOFF PASS slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS salerno_vse: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN slice_eco (not signed off): 27 passed; open: slack; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN salerno_vse_eco (not signed off): 28 passed; open: levels; not applicable: lock, antenna, rebuilt, faults, record

The lock check had no locked limits to compare in the release clone and
was not applicable, as in the release 1.0 run. The verdicts and main
figures are given in the following table, at the slow corner unless
another is named.

========================= ================= ================= ================= =================
Figure                    slice             salerno_vse       slice_eco         salerno_vse_eco
========================= ================= ================= ================= =================
Verdict                   SIGNOFF PASS,     SIGNOFF PASS,     SIGNOFF OPEN,     SIGNOFF OPEN,
                          27 checks passed  28 checks passed  27 passed;        28 passed;
                                                              slack open        levels open
Period                    0.874 ns          0.874 ns          0.8418 ns         0.8418 ns
Setup                     +9.5 ps           +11.1 ps          -6.7 ps           +11.1 ps
Hold                      +7.7 ps           +7.3 ps           +7.7 ps           +7.3 ps
Clock latency, skew       203 ps, 50.0 ps   452 ps, 122.0 ps  203 ps, 49.8 ps   452 ps, 122.0 ps
Port-register skew        32.1 ps           69.7 ps           32.1 ps           69.7 ps
Clock pin slew at TT      44.9 ps           47.7 ps           44.8 ps           47.7 ps
Static IR drop            0.46%             1.80%             0.48%             1.85%
DRC beyond stock classes  0                 0                 0                 0
Router violations         0                 0                 0                 0
Cells, utilization        55,115, 56.3%     30,926, 80.6%     55,125, 56.3%     30,926, 80.6%
Power at TT               87.6 mW           422.6 mW          90.0 mW           433.5 mW
SLVT share (own check)    13.5%             10.3%             15.3%             10.5%
Hold repair buffers       2,185 (4.0%)      4,949 (16.0%)     n/a               n/a
========================= ================= ================= ================= =================

The hold repair buffers are counted from the flow's logs: the slice's
1,601 at the clock tree stage and 584 at global route, the top's 4,026 at
the clock tree stage, 911 at global route and 12 in its eco stage, the
same counts as in the release 1.0 run. The slice revision's sign-off
counts 10 cells added, 1,086 resized or swapped, 50 moved and 1,410 nets
rerouted against the base, and the top revision's 57 swapped.

After the call, the two base configurations were run again with
--release, each into an output folder of its own, in the same clone. The
slice's run started once its sign-off in the call had passed, at 3
parallel jobs beside the call, and the top's once its own had passed, at
4. Both gave SIGNOFF PASS with the release flag set in the report, the
record check comparing their figures with runs/signoff.csv of the call:

::

   SIGNOFF PASS slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS salerno_vse: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The slice's run took 1,548 s and the top's 3,116 s; the record check
passed 17 of 17 items in the slice's run and 18 of 18 in the top's.

The revision's configurations were not run with --release, since each
has an open item.

4. Own checks and the closing table
===================================

`make signoff` ends with a table of every sign-off run and own check. Its
last lines in the call read as follows.

::

   Step                      Verdict  Detail
   slice                     PASS     SIGNOFF PASS, 27 passed
   salerno_vse               PASS     SIGNOFF PASS, 28 passed
   slice_eco                 OPEN     SIGNOFF OPEN, 27 passed; open: slack; pending slice_eco:slack
   salerno_vse_eco           OPEN     SIGNOFF OPEN, 28 passed; open: levels; pending salerno_vse_eco:levels
   scan-flush-slice          PASS     ran and passed
   scan-flush-top            PASS     ran and passed
   four-state-slice          PASS     ran and passed
   four-state-top            PASS     ran and passed
   touched-slice             PASS     ran and passed
   touched-top               PASS     ran and passed
   flat-timing               PASS     hold 7.3 ps (func FF), setup 9.5 ps (func SS), 0.0 ps below the own at worst (shift FF setup)
   port-skew                 OPEN     boundary means +1.9 to +33.6 ps, single pairs -43.5 to +70.8 ps; single pair skew over the aim of 45 ps in 7 of 24 groups, worst +70.8 ps (u_slice2 from FF); pending port_register_skew
   vt-mix                    PASS     slice SLVT 13.54%, salerno_vse SLVT 10.29% of the cells, limit 28%
   utilization               PASS     slice 52.23% at the start, target 52% within 1 point (final slice 56.3%, salerno_vse 80.6%)
   touched-rev-slice         PASS     ran and passed
   touched-rev-top           PASS     ran and passed
   boundary-split-rev        PASS     ran and passed
   clock-arrivals-rev-slice  PASS     ran and passed
   vt-mix-rev-slice          PASS     slice SLVT 15.33% of the cells, limit 32%
   vt-mix-rev-top            PASS     salerno_vse SLVT 10.47% of the cells, limit 32%
   flat-timing-rev           OPEN     hold 7.3 ps (func FF), setup -6.7 ps (func SS), 0.0 ps below the own at worst (shift FF setup); setup -6.7 ps at func SS; pending flat_timing_rev

   open:   slice_eco (slice_eco:slack), salerno_vse_eco (salerno_vse_eco:levels), port-skew (port_register_skew), flat-timing-rev (flat_timing_rev)
   failed: none
   NOT SIGNED OFF: 4 open, 0 failed, 17 passed

Make exited with status 2, as `make signoff` does unless every step
passes, and named the four open steps. The flat-timing lines give the
distance below each level's own slack at its worst mode and corner. The
other own checks gave the following figures.

================================== ================================================
Check                              Result
================================== ================================================
scan-flush-slice                   2 chains of 4,176 and 4,175 links, no mismatch
scan-flush-top                     8 chains, 426 to 9,354 links, no mismatch
four-state-slice, four-state-top   No control output unknown after the power-on
                                   reset
flat-timing (0.874 ns)             Setup +9.5 ps (func SS), hold +7.3 ps (func
                                   FF); across the slice edges hold from the
                                   slices +13.3 ps and into them +23.6 ps
flat-timing-rev (0.8418 ns)        Setup -6.7 ps at func SS (TNS -33.5 ps, four
                                   times the slice revision's -8.4 ps), the
                                   slice revision's own miss; every other mode
                                   and corner met, hold +7.3 ps
port-skew                          Spread at SS: slice 24.8 ps; top 36.3 ps
                                   (core_clk) and 61.1 ps (olink_clk); across
                                   the boundary means +1.9 to +33.6 ps and
                                   pairs -43.5 to +70.8 ps, SS to FF, 7 of 24
                                   groups over 45 ps
touched-slice                      34 of 58,866 cells (0.058%)
touched-top                        26 of 41,115 cells (0.063%): 14 added, 12
                                   reconnected, 4 clock nets rerouted
touched-rev-slice                  1,126 of 58,866 cells (1.913%): 10 added,
                                   113 resized, 973 swapped, 50 moved
touched-rev-top                    57 of 41,129 cells (0.139%), all swapped
clock-arrivals-rev-slice           10,745 pins compared, worst +0.997 ps at
                                   `ram_wr_data[87]`, 11 resized sinks aside
boundary-split-rev (SS)            Top parts: `bc_valid` and `bc_data` 343.7 ps,
                                   `rst_n` 157.4 ps, `dr_credit` 314.0 ps,
                                   `bc_credit` 345.7 ps, `dr_valid`, `dr_data`
                                   and `dr_tag` 582.0 ps
================================== ================================================

The figures of the base equal those of the release 1.0 run, and those of
the revision equal those of rounds 1 to 5 in the ECO revision record
(section 12), where the release 1.0 run had only rounds 1 and 2.

5. Hand-off
===========

`make handoff` in the call wrote 22 files for each revision, into
build/handoff/base and build/handoff/eco, each with its SHA256SUMS list,
which `sha256sum -c` read back without a difference: the GDS, LEF and
netlist of both levels, the Liberty of both levels at SS, TT and FF, the
SPEF of both levels at SS, TT and FF (one extraction, since the kit has
one rule set), and the SDC of both modes of both levels. The top's LEF and
Liberty are new in this release (Notes for chip integration). None of the
files is committed.

6. What failed and what was not run
===================================

Make ended with one error, the closing table's exit status, because four
steps are open; no step failed. The lock check was not applicable in the
clone, which has no locked limits beside it. The revision's two
configurations were not run with --release, since each has an open item.
The protocol models (`make model`) are outside `make signoff` and were not
run. The last round's extraction (`--only parasitics` into
build/signoff/slice_rev5), which the clock arrival check reads, ran near
the end of the call, after the top's revision sign-off. It streamed a
GDS of round 5 for itself, a second GDS of the layout that the revision's
sign-off had read.

A first release run of this commit was started on 2026-12-23 at 08:02 UTC
on an earlier machine and had built the slice's base and its sign-off, with
the same figures as section 1, when that machine was replaced; its
results were lost and none of them is used here.

7. Open items
=============

The run leaves the following open, each in signoff/pending with its
figure.

- slice_eco:slack: the slice revision misses setup by 6.7 ps at
  0.8418 ns on 3 endpoints after five rounds, the best of the four
  attempts (ECO revision record, section 12).
- salerno_vse_eco:levels: the top revision's `levels` check fails with the
  slice revision.
- flat_timing_rev: the revision's flat timing misses by the same 6.7 ps
  on the slices' own paths.
- port_register_skew: single pairs across the slice boundary reach
  +70.8 ps against the aim of 45 ps (section 4).
- clock_skew_aim and hold_cells_aim: clock skew of 50.0 ps (slice) and
  122.0 ps (top) against aims of 45 and 60 ps, and 16.0% of the top's
  cells in hold repair buffers (section 3).
