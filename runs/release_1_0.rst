=============================================================
Release 1.0 run: both revisions from an empty build folder
=============================================================

1. Run
======

The release run built both revisions in a fresh clone of commit 8bded43
whose build folder was an empty folder, with one call of make:

::

   make -k -j2 signoff handoff THREADS=6 SIGNOFF_FLAGS=--record

Commit 8bded43 differs from commit e6da050, release 1.0, in documents and
signoff/pending alone: its RTL, constraints, flow and configurations are
those of e6da050. The call started at 16:40:43 and ended at 20:30:52 UTC on
2026-12-22, after 3 h 50 min (13,809 s). It built the slice and the top
from synthesis to their eco stages and GDS, ran `signoff run` on
signoff/slice.toml and signoff/salerno_vse.toml, the own checks of the
base, the ECO revision's rounds of both levels and its GDS, `signoff run`
on signoff/slice_eco.toml and signoff/salerno_vse_eco.toml, the own checks
of the revision, and the hand-off of both revisions. Make ended with one
error: the slice revision's sign-off run (section 6). The stage times are
given in the following table.

=================== ============ ============ ===================================
Stage               Slice        Top          Note
=================== ============ ============ ===================================
synth               119 s        42 s
floorplan           43 s         57 s
gplace              254 s        94 s
repair              92 s         22 s
detail              56 s         78 s
cts                 211 s        462 s        Top: slice feed trim included
groute              299 s        2,684 s      Top: most of it routed hold repair
route               1,293 s      1,094 s
final               82 s         68 s
eco                 634 s        778 s
rev1                193 s        118 s
rev2                682 s        n/a
Sign-off, base      885 s        2,304 s
Sign-off, revision  915 s        2,119 s
=================== ============ ============ ===================================

The slice's sign-off row in runs/signoff.csv came out equal, figure for
figure, to the row that the clean build recorded (setup +9.518 ps, hold
+7.708 ps, 8,044.22 um2, 284,537 um of wire), and its stage logs read the
clean build's figures, so the slice of this run is the one signed off
before. After the call, the boundary split of both revisions and the layout
pictures were made in the same folder by `make boundary-split`, the same
target at the ECO period (the command of `boundary-split-rev` without its
sign-off prerequisites, which had run) and `make pictures`, and each level's
base configuration was run again with --release in an output folder of its
own (section 4).

2. Slice clock feed
===================

The clean build's flat timing missed by 1.0 ps at func SS on the input
link into `u_fmt.capture_data[27]`, 10.5 ps below the top's own slack,
because the slices' flops arrived after the top's mean (444.0 ps):
`u_slice0` and `u_slice1` by 21.7 ps, `u_slice2` and `u_slice3` by
14.8 ps. The flat session counts the port budgets from the mean of every
core_clk register, and the slices hold four fifths of them.

The cause was the step of the feed. The clock tree stage brought each
slice pin to its target with BUFx4 delay buffers, each worth about 25 ps
at the placement estimate, and added one while a pin lay more than 4 ps
early. The pins therefore ended about 16 ps after their target (320.5 ps
against 303.9 ps), and the 20 ps lead of the clean build was spent on that
step. This is the third attempt at the feed, after the balancing chain at
the root in the first pass and the 20 ps lead of the clean build.

The stage now aims each slice at its own target: the top flops' mean less
the slice's insertion delay less a lead taken from the clean build's flat
arrivals (25.1 ps for `u_slice0` and `u_slice1`, 18.2 ps for `u_slice2`
and `u_slice3`). It adds a delay buffer only while a pin lies more than
half a step early, and then gives the last delay buffer the size or hold
buffer whose arrival lies nearest the target (BUFx2 to BUFx12f come 3 to
10 ps earlier than a BUFx4, HB1xp67 and HB2xp67 14 and 26 ps later). The
stage's log reads as follows.

::

   cts: u_slice3/core_clk at 308.5 ps, target 305.7 ps, flop mean 513.0 ps
   cts: u_slice2/core_clk at 308.9 ps, target 305.7 ps, flop mean 513.0 ps
   cts: u_slice1/core_clk at 294.9 ps, target 298.8 ps, flop mean 513.0 ps
   cts: u_slice0/core_clk at 295.3 ps, target 298.8 ps, flop mean 513.0 ps
   cts: 12 slice feed delay buffers

The release run's flat timing, with the four slices' netlists and
parasitics, meets setup at func SS by +9.5 ps, 1.6 ps below the top's own
slack of +11.1 ps, where the clean build's missed by 1.0 ps (section 5).
The top's own port-register skew in sign-off read 69.7 ps over both
clocks (section 4).

3. Unrouted nets of the top's eco stage
=======================================

In the first release run (section 8), the top's sign-off run at ce7850c
failed routing, lvs and parasitics on two nets:

::

   FAIL  routing      5 of 6 items passed, 538 s
           fail opens: 2 of 31818 signal nets open: net10992 (wire10993/Y on M1 at 460.224 103.176 um
           does not reach place2546/A), net10993 (u_ilv.u_fifo.entry[944]$_DFF_P_/SI on V1 ...)

Both nets had no wire at all in the eco database. The stage's design
repair had found one slew and one capacitance violation and inserted two
buffers (`wire10993`, `wire10994`). It runs ahead of the incremental global
route, since its buffering stops on the routed database's global routes
(RSZ-0074), and the nets that it made were never taken up by the
incremental route. The detailed route then passed them by without a
message. In the clean build the design repair changed no cell, so the
path had not been used.

A check after the route that every signal net with two or more pins has a
wire (commit b8dd367) found the two nets. A second incremental route with
their pins connected again left them without wires as well, so the stage
now takes each of the repair's buffers out once the incremental route is
open and inserts it again in the same place and size (commit e6da050).
The stage then routed both nets, and the check stops the stage where a
net is left without wires. The release run's top eco stage logged the
same repair and routed every net:

::

   eco: design repair changed 7 cells ahead of the incremental route, 2 buffers inserted again

4. Sign-off
===========

Each of the four runs was `signoff run` on its configuration with
--record, made by the call. Their last lines read as follows.

::

   SIGNOFF PASS slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS salerno_vse: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF FAIL slice_eco (not signed off): 27 passed; failed: record; open: slack; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF OPEN salerno_vse_eco (not signed off): 28 passed; open: levels; not applicable: lock, antenna, rebuilt, faults, record

The lock check had no locked limits to compare in the release clone and
was not applicable; run with `--only lock,design` in the project's working
checkout at commit 58eaf26, it passed on signoff/salerno_vse.toml and
signoff/slice_eco.toml. The verdicts and main figures are given in the
following table, at the slow corner unless another is named.

========================= ================= ================= ================= =================
Figure                    slice             salerno_vse       slice_eco         salerno_vse_eco
========================= ================= ================= ================= =================
Verdict                   SIGNOFF PASS,     SIGNOFF PASS,     SIGNOFF FAIL,     SIGNOFF OPEN,
                          27 checks passed  28 checks passed  27 passed;        28 passed;
                                                              slack open,       levels open
                                                              record failed
Period                    0.874 ns          0.874 ns          0.8418 ns         0.8418 ns
Setup                     +9.5 ps           +11.1 ps          -17.5 ps          +11.1 ps
Hold                      +7.7 ps           +7.3 ps           +7.7 ps           +7.3 ps
Clock latency, skew       203 ps, 50.0 ps   452 ps, 122.0 ps  203 ps, 49.7 ps   452 ps, 122.0 ps
Port-register skew        32.1 ps           69.7 ps           32.0 ps           69.7 ps
Clock pin slew at TT      44.9 ps           47.7 ps           44.8 ps           47.7 ps
Static IR drop            0.46%             1.80%             0.48%             1.85%
DRC beyond stock classes  0                 0                 0                 0
Cells, utilization        55,115, 56.3%     30,926, 80.6%     55,119, 56.3%     30,926, 80.6%
Power at TT               87.6 mW           422.6 mW          90.0 mW           433.4 mW
SLVT share (own check)    13.5%             10.3%             15.2%             10.5%
Hold repair buffers       2,185 (4.0%)      4,949 (16.0%)     n/a               n/a
========================= ================= ================= ================= =================

The hold repair buffers are counted from the flow's logs: the slice's
1,601 at the clock tree stage and 584 at global route, the top's 4,026
at the clock tree stage, 911 at global route and 12 in its eco stage. The top's exceed the aim of well under 5%
of its cells, and its clock skew of 122.0 ps exceeds the aim of 60 ps, as
the slice's 50.0 ps exceeds 45 ps (signoff/pending, rows hold_cells_aim and
clock_skew_aim).

The slice revision's record check failed because
the pending row for its lost record (section 8) no longer named a miss, and
the run asked for the row to be removed. The row was removed and this
run's row committed (commit cc0442a), and the slice revision's
configuration was run again in the same folder, at that commit's
signoff/pending and runs/signoff.csv, into an output folder of its own:
SIGNOFF OPEN with 28 checks passed, the record check among them, and
only slack open (setup -17.5 ps, row slice_eco:slack), in 955 s. The top
revision's run is OPEN rather than FAIL, because its only failing check, `levels`, has its
pending row (salerno_vse_eco:levels).

After the call, the two base configurations were run again with
--release, at 6 threads each and side by side, in the same folder at
commit cc0442a (this run's rows in runs/signoff.csv, its flow and design
those of the call), each into an output folder of its own. Both gave
SIGNOFF PASS with the release flag set in the report: the slice with 28
checks passed in 984 s, the record check now comparing its figures with
runs/signoff.csv, and the top with 29 checks passed (record and levels
among them) in 2,351 s. The revision's configurations were not run with
--release, since each has an open item. The last lines of the three runs
after the call read as follows.

::

   SIGNOFF PASS slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS salerno_vse: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF OPEN slice_eco (not signed off): 28 passed; open: slack; not applicable: lock, antenna, rebuilt, levels, faults

5. Own checks
=============

The own checks ran in the call on the release databases and gave the
following figures.

================================== ================================================
Check                              Result
================================== ================================================
scan-flush-slice                   PASS: 2 chains of 4,176 and 4,175 links, no
                                   mismatch
scan-flush-top                     PASS: 8 chains, 426 to 9,354 links, no mismatch
four-state-slice, four-state-top   PASS: no control output unknown after the
                                   power-on reset
flat-timing (0.874 ns)             Met in every mode and corner: setup +9.5 ps
                                   (func SS), hold +7.3 ps (func FF); across the
                                   slice edges hold from the slices +13.3 ps and
                                   into them +23.6 ps
flat-timing-rev (0.8418 ns)        Setup -17.5 ps at func SS (TNS -1,113.2 ps,
                                   four times the slice revision's -278.3 ps),
                                   the slice revision's own miss; every other
                                   mode and corner met, hold +7.3 ps
port-skew                          Spread at SS: slice 24.8 ps; top 36.3 ps
                                   (core_clk) and 61.1 ps (olink_clk); across
                                   the boundary -43.5 to +70.8 ps per pair
vt-mix                             slice 13.5%, top 10.3% SLVT
utilization                        slice 52.2% at start, 56.3% final; top 80.6%
touched-slice                      34 of 58,866 cells (0.058%)
touched-top                        26 of 41,115 instances (0.063%): 14 added, 12
                                   reconnected, 4 clock nets rerouted
touched-rev-slice, vt-mix-rev      983 cells (1.670%), SLVT 15.2%
touched-rev-top, vt-mix-rev        57 cells (0.139%), SLVT 10.5%
================================== ================================================

Flat timing at the base period agrees with the top's own slack within
1.6 ps (+9.5 ps against +11.1 ps). At commit 8bded43 the flat-timing script
reported slack and failed only where it could not run, so its summary was
read for the verdict: the base meets, and the revision misses on the
slice's paths alone.

Across the slice boundary the capture side's clock arrives on average
after the launch side's, flat in mode func, as given in the following
table (ps, SS).

========== ============ ============ ===================
Slice      Into, mean   From, mean   Pairs, range
========== ============ ============ ===================
u_slice0   8.8          18.2         -43.2 to +60.2
u_slice1   8.9          18.4         -43.5 to +33.8
u_slice2   5.2          23.5         -38.6 to +65.2
u_slice3   5.3          22.3         -38.9 to +39.7
========== ============ ============ ===================

The means lie within the aim of 45 ps, and single pairs from the slices do
not: the widest is +70.8 ps at FF, from `u_slice2`'s output registers into
`u_ilv`. The row port_register_skew of signoff/pending carries this.

The boundary split at SS gave the top's part of each slice port group, the
same at both periods, in ps: `bc_valid` and `bc_data` 343.7, `rst_n` 157.4,
`dr_credit` 314.0, `bc_credit` 345.7, and `dr_valid`, `dr_data` and `dr_tag`
582.0. Each lies within the outside budget of the specification (section
16.2), the drain group with the least room, 111.0 ps.

6. ECO revision
===============

The slice's rounds rev1 and rev2 gave the figures of the ECO revision
record (ECO revision of the slice at 1.188 GHz, sections 4 and 5): setup
-17.5 ps at 0.8418 ns on 31 endpoints (TNS -278.3 ps), with 983 cells
touched (4 added, 39 resized, 924 swapped, 24 moved) and 15.2% SLVT. The
slice's ECO sign-off run failed on slack, listed as open, and on the record
row given in section 4.

The top's round rev1 started at -18.4 ps at func SS with the slice
revision's views and swapped the threshold flavour of 57 cells in 118 s,
with the parasitics of the top's sign-off run. The top's ECO sign-off run
passed 28 checks, setup +11.1 ps at 0.8418 ns and hold +7.3 ps, with 1.85%
IR drop and 433.4 mW at TT; `levels` stays open because the slice revision
misses. The round rev3 of the slice, kept outside the rounds, reaches
-12.9 ps (ECO revision record, section 11); it was not run here.

7. Hand-off
===========

`make handoff` in the call wrote 18 files for each revision, into
build/handoff/base and build/handoff/eco, each with its SHA256SUMS list:
the GDS of both levels, the slice LEF, the slice Liberty at SS, TT and FF,
both netlists, the SPEF of both levels at SS, TT and FF (one extraction,
since the kit has one rule set), and the SDC of both modes of both levels.
None of them is committed.

8. Earlier release runs
=======================

The first release run, from a clone of commit ce7850c with the same call,
built the slice and its revision and was stopped at 3 h 18 min in the
top's sign-off run, which found the two unrouted nets of section 3. The
rest was run at commit e6da050 with the rules' commands, and its figures
equal those of sections 4 and 6. The machine that held that run's folder
was replaced before its runs/signoff.csv rows were copied, so its rows
were lost. A second release run from a clone of commit e6da050 was
stopped during the slice's detailed route, since it could not end within
the working time. Neither gave results that this record uses.

9. Open items
=============

The run leaves the following open, each in signoff/pending with its
figure.

- slice_eco:slack: the slice revision misses setup by 17.5 ps at
  0.8418 ns on 31 endpoints after two rounds; the third round, kept
  outside the rounds, reaches -12.9 ps (ECO revision record).
- salerno_vse_eco:levels: the top revision's `levels` check fails with the
  slice revision.
- port_register_skew: single pairs across the slice boundary reach
  +70.8 ps against the aim of 45 ps (section 5).
- clock_skew_aim and hold_cells_aim: clock skew of 50.0 ps (slice) and
  122.0 ps (top) against aims of 45 and 60 ps, and 16.0% of the top's
  cells in hold repair buffers (section 4).

The slice revision's sign-off verdict with the record row removed is
SIGNOFF OPEN, slack alone open (section 4).
