=====================================================
Release run: make signoff of both revisions, release 1.0
=====================================================

1. Run
======

The release run built both revisions from a fresh clone of commit ce7850c
whose build folder was an empty folder, in one call of make:

::

   make -k -j2 signoff handoff THREADS=6 SIGNOFF_FLAGS=--record

It built the slice and the top from synthesis to their eco stages and GDS,
ran `signoff run` on signoff/slice.toml and signoff/salerno_vse.toml and
the own checks, then the ECO revision's rounds (rev1 and rev2 of the slice,
rev1 of the top), `signoff run` on signoff/slice_eco.toml and
signoff/salerno_vse_eco.toml and the revision's own checks, and last the
hand-off views of both revisions. Every sign-off run recorded its figures
in runs/signoff.csv (`--record`). The run began at 03:54 and RUN_END.
The stage times are given in the following table.

=================== ============ ============ =====================================
Stage               Slice        Top          Note
=================== ============ ============ =====================================
synth               181 s        49 s
floorplan           50 s         71 s
gplace              323 s        189 s
repair              105 s        27 s
cts                 267 s        648 s        Top: slice feed trim included
groute              356 s        3,206 s      Top: most of it routed hold repair
route               1,364 s      1,320 s
final               97 s         77 s
eco                 772 s        TOP_ECO_TIME
rev1                230 s        TOP_REV1_TIME
rev2                814 s        n/a
=================== ============ ============ =====================================

The slice's eco database came out byte for byte equal to that of the
clean build and of build B, at 6 threads against 5 and 3, so the slice
signed off here is the one signed off before. Its revision rounds came out
equal in their figures to the revision record (ECO revision of the slice at
1.188 GHz, sections 4 and 5).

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
against 303.9 ps), and the 20 ps lead that the closure pass had set was
spent on that step. This is the third attempt at the feed, after the
balancing chain at the root of the first pass and the 20 ps lead of the
clean build.

The stage now aims each slice at its own target, the top flops' mean less
the slice's insertion less a lead taken from the clean build's flat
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

FEED_RESULT

3. Sign-off
===========

SIGNOFF_SECTION

4. Own checks
=============

OWN_CHECKS

5. ECO revision
===============

ECO_SECTION

6. Hand-off
===========

HANDOFF_SECTION

7. Not done
===========

NOT_DONE
