=========================================================
Release run: both revisions from an empty build folder
=========================================================

1. Run
======

The release run built both revisions in a fresh clone of commit ce7850c
whose build folder was an empty folder, with one call of make:

::

   make -k -j2 signoff handoff THREADS=6 SIGNOFF_FLAGS=--record

The call built the slice and the top from synthesis to their eco stages
and GDS and ran `signoff run` on signoff/slice.toml, then the slice's ECO
rounds (rev1 and rev2) and `signoff run` on signoff/slice_eco.toml. The
top's sign-off run then found two nets of the top's eco database without
any wire (section 3), and the call was stopped at 07:12, 3 h 18 min
after its start, during that run. The top's ECO round, the revision's top
sign-off run, the own checks and the hand-off had not started.

The eco stage was corrected (commits b8dd367 and e6da050, section 3), and
the rest was run in the same folder at commit e6da050 with the commands of
the make rules, run directly, at 6 threads: the top's eco stage on the
release run's top final database, its GDS, the top's whole sign-off run,
the top's ECO round (rev1) and the revision's top sign-off run, and part of
the own checks (section 5). The stage times are given in the following table.

=================== ============ ============ =====================================
Stage               Slice        Top          Note
=================== ============ ============ =====================================
synth               181 s        49 s
floorplan           50 s         71 s
gplace              323 s        189 s
repair              105 s        27 s
detail              73 s         85 s
cts                 267 s        648 s        Top: slice feed trim included
groute              356 s        3,206 s      Top: most of it routed hold repair
route               1,364 s      1,320 s
final               97 s         77 s
eco                 772 s        934 s,       Top: first at ce7850c (two nets left
                                 889 s        unrouted), then at e6da050
rev1                230 s        139 s
rev2                814 s        n/a
=================== ============ ============ =====================================

The slice's eco database came out byte for byte equal to that of the clean
build and of build B, at 6 threads against 5 and 3, so the slice signed off
here is the one signed off before. Its rounds gave the figures of the ECO
revision record (ECO revision of the slice at 1.188 GHz, sections 4 and 5).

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

The feed's effect on flat timing was not measured in this run, since the
flat-timing check was not reached (section 7). The top's own port-register
skew in sign-off read 69.7 ps over both clocks (section 4).

3. Unrouted nets of the top's eco stage
=======================================

The top's sign-off run at ce7850c failed routing, lvs and parasitics on
two nets:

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
net is left without wires.

::

   eco: design repair changed 7 cells ahead of the incremental route, 2 buffers inserted again

4. Sign-off
===========

Each level's run was `signoff run` on its configuration, with --record.
The verdicts and main figures are given in the following table, at the
slow corner unless another is named.

=========================== ====================== ======================
Figure                      slice (ce7850c)        salerno_vse (e6da050)
=========================== ====================== ======================
Verdict                     SIGNOFF PASS, 27       SIGNOFF PASS, 28
                            checks passed          checks passed, 2,404 s
Setup at 0.874 ns           +9.5 ps                +11.1 ps
Hold                        +7.7 ps                +7.3 ps
Clock latency, skew         203 ps, 50.0 ps        452 ps, 122.0 ps
Port-register skew          32.1 ps                69.7 ps, both clocks
Clock pin slew at TT        44.9 ps                47.7 ps
Static IR drop              0.46%                  1.80%
DRC beyond stock classes    0                      0
Cells, utilization          55,115, 56.3%          30,926, 80.6%
Power at TT                 n/a                    422.6 mW
SLVT share                  13.5%                  10.3%
=========================== ====================== ======================

The slice's eco database was byte for byte that of the clean build, so its
figures are those of that build (run record Clean build, section 3). The
slice's run with --release (its own output folder) also gave SIGNOFF PASS
with 28 checks passed, the lock check not applicable.

5. Own checks
=============

The own checks that ran on the release run's databases gave the following
figures.

================================== =============================================
Check                              Result
================================== =============================================
vt-mix                             slice 13.5%, top 10.3% SLVT
utilization                        slice 52.2% at start, 56.3% final; top 80.6%
touched-slice                      34 cells (0.058%)
touched-top                        26 of 41,115 instances: 14 added, 12
                                   reconnected, 4 clock nets rerouted
touched-rev-slice, vt-mix-rev      983 cells (1.670%), SLVT 15.2%
touched-rev-top, vt-mix-rev        57 cells (0.139%), SLVT 10.5%
touched-rev-bad                    refused as required: 1.67% over a bar of 0.50%
================================== =============================================

Flat timing (base and revision), port-skew, boundary-split-rev, scan flush
and the four-state reset check were not run on the release run's databases
(section 7).

6. ECO revision
===============

The slice's rounds rev1 and rev2 gave the figures of the ECO revision
record: setup -17.5 ps at 0.8418 ns on 31 endpoints (TNS -278.3 ps), and
the slice's ECO sign-off run (signoff/slice_eco.toml) gave SIGNOFF FAIL on
slack. Its power, ir and record checks failed there only on pending rows
that named misses since closed, and those rows are removed.

The top's round rev1 swapped the threshold flavour of 57 cells in 139 s,
with the parasitics of the top's sign-off run. The top's ECO sign-off run
(signoff/salerno_vse_eco.toml) gave SIGNOFF FAIL with 28 checks passed:
only `levels` failed, because the slice revision fails. Setup read +11.1 ps
at 0.8418 ns and hold +7.3 ps, with 1.85% IR drop and 433.4 mW at TT. The
round rev3 of the slice, kept outside the rounds, reaches -12.9 ps (ECO
revision record, section 11).

7. Not done
===========

The release run was not made in one call of make, as the one call was
stopped at the top's sign-off (section 1). After the top's two sign-off
runs, the machine that held the run's folder was replaced, and the folder,
its logs and the rows that --record wrote to its runs/signoff.csv were lost
before they were copied into the repository. The figures above were read
from that folder's reports while it stood. runs/signoff.csv therefore holds
no row of this run, and the pending row for the slice revision's record
stands.

A second release run from a fresh clone of commit e6da050, with the same
call of make, was started on the new machine. It reached the slice's
detailed route, and it was stopped, since it could not end within the
working time. The following were not run on the release databases: flat
timing at 0.874 ns and at the ECO periods, port-skew, boundary-split-rev,
scan-flush, four-state and `make handoff`. The figures of those checks in
the other records come from the clean build (commit 3e27ae0), whose top
clock feed differs from this one.
