========================================
Clock coupling in the slice revision
========================================

1. Result
=========

The one clock pin of the slice revision that missed the own limit of
clock arrival change (1 ps) was moved by coupling, not by the clock tree.
Round 2 rerouted a scan net beside a gated leaf net, and the leaf net lost
that net's coupling capacitance. The ECO stage now keeps the wires of
neighbours' nets that run beside a clock wire. Rounds 2 to 5 were made
again with it from the release 1.2 base and round 1, and the top's round
after them. Every round made the same cell changes as before, setup at
0.8418 ns stays at +10.1 ps, and the worst arrival change fell from
-1.054 ps to +0.245 ps. Both revision configurations gave SIGNOFF PASS, and
the pending row clock_arrivals_rev is removed.

2. Cause
========

The pin is the clock input of `g_drain[1].u_drain.fetched_even[55]`, the
far sink of the leaf net `g_drain[1].u_drain.fetch_clk_clone_1` behind the
clock gate `g_drain[1].u_drain.u_cg_fetch.u_icg_clone_1`. The leaf net's
wire is the same in the DEF of the base eco stage and of every round. Its
arrivals on sign-off's SS extraction of the base and of the release's
round 5 are given in the following table.

=================================== ============ ============ ==========
Pin                                 Base         Round 5      Change
=================================== ============ ============ ==========
Clock gate, CLK                     184.300 ps   184.253 ps   -0.047 ps
Clock gate, GCLK                    225.183 ps   224.773 ps   -0.410 ps
`fetched_even[55]`, CLK             232.654 ps   231.600 ps   -1.054 ps
=================================== ============ ============ ==========

The gate drives the net faster because the net's capacitance fell from
9.43 fF to 8.94 fF. Its coupling to net `_02180_` fell from 0.93 fF to 0.
`_02180_` is a 3-pin net (`fetched_even[54]` QN to a scan input and an
AND gate) whose M3 wire ran on the next tracks on both sides of the leaf
net's M3 trunk, for 6.5 um and 3.6 um. None of its cells changed in
round 2, but they stand beside cells that the round resized or moved, so
the stage took up its wire with the 576 nets it rerouted, and the router
laid it elsewhere.

3. Fix
======

Where the stage collects the nets of the cells beside changed ones, a net
that runs on the next track of a clock wire of the same layer, for 2 um or
more, now keeps its wire (ECO_KEEP_CLOCK_NEIGHBOURS, set for the rounds by
REV_KEEP_CLOCK_NEIGHBOURS in flow/revision.mk, commits 02254d9 and
e293322). The base eco stage does not set it. Run again with this script,
the base eco stages of both levels gave the same database, DEF and netlist,
byte for byte, as the release 1.2 run.

4. Run
======

The run used a clone at commit 02254d9, with REV_KEEP_CLOCK_NEIGHBOURS = 1
on the make command line, and from commit e293322 on, the same setting as
the default. Its build folder held copies of the release 1.2 run's base
databases, base sign-off extractions and round 1, which is a round of
threshold swaps alone that never reaches the neighbour nets. Make was told
to take these files as they were (`-o`). Rounds 2 to 5 were made by make
at THREADS=6, from 06:58 to 08:01 UTC, and then the slice's views, the
top's round, both revision sign-off runs with --record and the
revision's own checks. Each round is given in the following table, timed
at SS on sign-off's extraction of it by flow/common/eco_timing.tcl, with
the nets that the stage rerouted and those it kept.

========= ============ ======== ===================== =============
Round     WNS 0.8418   Hold FF  Nets rerouted (kept)  Before
========= ============ ======== ===================== =============
rev2      +0.2 ps      +8.8 ps  570 (6)               576
rev3      +5.0 ps      +8.8 ps  0 (0)                 0
rev4      +9.2 ps      +8.8 ps  101 (1)               102
rev5      +10.1 ps     +8.8 ps  17 (0)                17
========= ============ ======== ===================== =============

The register swaps of round 3 and the sizes of rounds 4 and 5 are the same
lists as in the release run, and the cells touched are the same 769 of
58,582 (1.313%). The clock arrival check reads as follows.

::

   summary: clock_arrivals 10748 pins compared, worst change +0.245 ps at u_splat.g_view\[1\].u_disparity.d0_shift\[16\]$_DFF_P_/CLK, limit 1.000 ps, 2 resized sinks, 0 failures
   PASS clock-arrivals-rev-slice: worst change +0.245 ps of 10748 pins, limit 1.0 ps

5. Sign-off and own checks
==========================

Both revision configurations were run with --record and gave SIGNOFF PASS:

::

   SIGNOFF PASS slice_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS salerno_vse_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

The main figures equal the release 1.2 run's: setup +10.1 and +11.0 ps,
hold +8.8 and +3.3 ps, clock skew 50.9 and 115.6 ps, port-register skew
31.3 and 66.8 ps, IR drop 0.48% and 1.81%. The slice's wire length is
275,234 um against 275,233 um, the only change to runs/signoff.csv, and
its clock arrivals and shift-mode slacks differ by less than 1 fs and
0.05 ps. The top's round listed the same 90 threshold swaps and wrote the
same DEF as before.

Run again with --release, each into an output folder of its own, both
gave SIGNOFF PASS, their record checks comparing their figures with
runs/signoff.csv as the runs above left it (slice_eco from 08:25 to 08:51
UTC, salerno_vse_eco from 09:27 to 10:11):

::

   SIGNOFF PASS slice_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS salerno_vse_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

The revision's own checks were run by their make targets in the same
build folder, and `make signoff-verdict` then read the base's verdicts of
the release 1.2 run, copied in, with the revision's of this run. Its last
lines read as follows.

::

   flat-timing-rev           PASS     hold 3.3 ps (func FF), setup 10.1 ps (func SS), 0.0 ps below the own at worst (func SS setup)
   clock-arrivals-rev-slice  PASS     worst change +0.245 ps of 10748 pins, limit 1.0 ps

   open:   port-skew (port_register_skew)
   failed: none
   NOT SIGNED OFF: 1 open, 0 failed, 20 passed

The touched-instance checks found 769 of 58,582 cells (1.313%) in the slice
and 90 of 41,185 (0.219%) at the top, and the SLVT shares are 13.94% and
12.74%, as in the release run.

6. What was not run
===================

- The base was not laid out again. Its databases, sign-off runs and own
  checks are those of the release 1.2 run; only its eco stages were run
  again to show that the script leaves them as they were.
- Round 1 was copied from the release run, not made again.
- The hand-off of the revision was not written again. The files that the
  release 1.2 call wrote in build/handoff/eco come from the earlier rounds.
