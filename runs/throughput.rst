=====================================
Workload throughput
=====================================

1. Result
=========

With the cases passing, the workload printed 4.23 core cycles per input
pixel against the goal of 2.0. A probe of each line of the run gave the
following lines.

.. code-block:: text

   line: first 943  last 4782  pixels 3840 cpp 1.000000 stalls 7
   line: first 9743 last 26001 pixels 3840 cpp 4.234957 stalls 12419
   line: first 26003 last 34801 pixels 3840 cpp 2.291743 stalls 4960

2. Causes and fixes
===================

The first input line only fills the line buffers, so it goes at one pixel a
cycle. The second line feeds the first output line, and it waited because the
output side was still in the vertical blanking that follows the output-link
reset. The input then stayed behind its line rate for the rest of the frame.
The workload now waits for the length of the vertical blanking before its
first line, as it would behind the previous frame.

That gave 2.18 cycles per pixel on every line. The drain commands showed that
the drain of the first tile of each line took 1,075 cycles, against 377 for
the other tiles, and that the splat interlock held 698 cycles a line waiting
for its buffer. The output side held at the end of vertical blanking, so the
first line still had its horizontal sync and back porch (192 clocks, 768 core
cycles) to run before it read the FIFO. The FIFO holds 128 pixels and a tile
has 256, so the drain stopped until the panel started. The start hold was
moved to the end of the first active line's back porch, where the line holds
of the later lines already were.

3. Outcome
==========

The following table gives the workload's figure before and after.

================================== =================
Run                                Cycles per pixel
================================== =================
First run                          4.23
Workload waits for the first hold  2.18
Start hold at the back porch       1.99
================================== =================

All twelve cases pass with the moved hold. The figure is measured on 3840-wide
lines of a four-line frame at an exact 4:1 clock ratio. A full 2160-line frame
was not simulated.

4. Rate counted from the line's slot
====================================

The figure of section 3 took each line from its first to its last accepted
pixel and was measured on 3840-wide lines alone. A width of 3840 fills its
last tile, so its lines never wait at the line start, and the line
operation counted from the cycle in which the previous one went on, so a
line that came late moved every later line with it and no delay carried
over. A design that held the input for any time before a line's first
pixel would still have given 1.99.

The bench now offers each line from a slot operation at the panel's line
period, counted from the previous slot and not from the previous line, and
takes each line from the start of its slot up to the cycle in which its
last pixel is taken (salerno-vse testbench, sections 4 and 7). The workload
adds two frames each of 514 x 4, 544 x 4 and 692 x 4 (remainders 2, 32 and
180) with the horizontal blanking that salerno-vse specification, section
9.1, gives for them (436, 376 and 80 cycles), beside two frames of
3840 x 2. The case bad_blanking repeats the 514-wide frames with 280 cycles
of blanking. Both runs are at commit 77db9c0, `olink_clk` exactly a quarter
of `core_clk`. The commands were the following.

.. code-block:: text

   make -f model/cases.mk cases-check
   signoff run signoff/salerno_vse.toml --only design,bench -j 4 --out build/signoff/bench
   make rate-bad

The workload run printed the following lines, and sign-off took 1.99 as
`bench_cycles_per_pixel`.

.. code-block:: text

   RATE frame 0, 3840 pixels a line: worst line 7657 cycles from its slot, 1.99 cycles per pixel
   RATE frame 1, 3840 pixels a line: worst line 7657 cycles from its slot, 1.99 cycles per pixel
   RATE frame 2, 514 pixels a line: worst line 1005 cycles from its slot, 1.96 cycles per pixel
   RATE frame 3, 514 pixels a line: worst line 1005 cycles from its slot, 1.96 cycles per pixel
   RATE frame 4, 544 pixels a line: worst line 1065 cycles from its slot, 1.96 cycles per pixel
   RATE frame 5, 544 pixels a line: worst line 1065 cycles from its slot, 1.96 cycles per pixel
   RATE frame 6, 692 pixels a line: worst line 1361 cycles from its slot, 1.97 cycles per pixel
   RATE frame 7, 692 pixels a line: worst line 1361 cycles from its slot, 1.97 cycles per pixel
   FIGURE cycles_per_pixel 1.99

The case bad_blanking gave the following lines, and `make rate-bad`
ended as expected.

.. code-block:: text

   RATE frame 0, 514 pixels a line: worst line 1267 cycles from its slot, 2.46 cycles per pixel
   RATE frame 1, 514 pixels a line: worst line 1683 cycles from its slot, 3.27 cycles per pixel
   FAIL  goals        0 of 2 items passed, 0 s
           fail bench_cycles_per_pixel: 3.27 (at most 2)
   rate-bad: the rate goal refused bad_blanking as expected: fail bench_cycles_per_pixel: 3.27 (at most 2)

The goal on the die area fails in that run too, because the run measures no
layout, and the target reads only the rate's item. The bench of commit
091519d was run on the same two stimulus files with their slot operations
turned into line operations, outside sign-off. The figures are given in the
following table.

======================================= ============== ==============
Stimulus                                Bench 091519d  Bench 77db9c0
======================================= ============== ==============
Workload of section 3, 3840 x 4         1.99           n/a
Workload, four widths                   1.99           1.99
bad_blanking, 280 cycles of blanking    2.87           3.27, refused
======================================= ============== ==============

The old figure also rose on bad_blanking. The splitter emits a line's
positions while the next line comes in, so the wait of a position at a
line start stops the input only after the next line's first pixels have
been taken, inside that line. It missed the workload's lack of a
line-start wait at 3840 and any delay before a line's first pixel.

Only the workload has slot operations now, so the other eleven runs no
longer print a figure, and `bench_max_cycles_per_pixel` fell from 632.0
(the protocol case's narrow lines) to 1.99. The runs' simulated and wall
times are given in the following table. The bench check took 42.3 s before
and 41.5 s after, its build included, and the runs' simulation 19.0 s and
22.6 s.

============= =================== ===================
Run           Before (091519d)    After (77db9c0)
============= =================== ===================
workload      54 us, 3.35 s       135 us, 7.85 s
formats       14 us, 1.06 s       14 us, 0.96 s
reload        18 us, 1.18 s       18 us, 1.24 s
saturation    14 us, 0.87 s       14 us, 0.94 s
width         28 us, 1.76 s       28 us, 1.89 s
edges         28 us, 1.73 s       28 us, 1.90 s
forward       6 us, 0.36 s        6 us, 0.34 s
backpressure  22 us, 1.57 s       22 us, 1.10 s
core_reset    10 us, 0.80 s       10 us, 0.64 s
olink_reset   23 us, 1.29 s       23 us, 1.23 s
late          22 us, 1.81 s       22 us, 1.55 s
protocol      53 us, 3.22 s       53 us, 3.00 s
============= =================== ===================

The bench's rule that every measured line has a slot of its own was seen
to fail once, outside sign-off, on bad_blanking with its second slot
operation removed (`BENCH FAIL a measured line has no slot operation of its
own`). `make rate-bad` pointed at the workload instead ended with
`rate-bad: refused for another reason`, since the rate goal passed there.

Main (commit b02958f), with the reset and reload mends and three more cases
in the runs of backpressure, reload and olink_reset, was then merged at
commit e0892c0. The same commands gave the same RATE lines and 1.99 for the
workload, every run passed, and the runs' simulation took 25.4 s. The case
bad_blanking gave 2.47 and 3.28, and `make rate-bad` refused it again.

A line taken on time gives two cycles a pixel less the pixels that the
input buffers take at one a cycle, about 20 at these widths, so a line late
by less than that still passes. At commit e0892c0, `signoff run
signoff/salerno_vse.toml --only coverage,mutants -j 4` passed with 99.5% of
lines and 98.9% of branches covered and 30 of 30 and 20 of 20 mutants
caught, in 7 min 15 s. No full 2160-line frame was simulated, and the rate
was measured only at the exact 4:1 clock ratio.

5. Line-start wait
==================

Salerno-vse specification, section 9.1, derives the wait of a line's first
position with the panel pacing the output as 398 - 2\ *m* cycles, and up to
436 - 2\ *m* cycles after a run of 62 holes at the start of tile 0. It was
measured with a probe bound into `salerno_vse` outside the testbench, which
printed the issue of each line's first and last position in `u_slice0`, the
release of each tile and the panel's data enable. The stimulus came from a
script outside the repository that built frames with the functions of the
case generator. Neither is kept.

The horizontal blanking was 32 cycles, so that the input ran late and the
panel held at every line start, and the wait was taken as the cycles from
the issue of a line's last position to that of the next line's first, less
the 2 of a continuous stream. Two scenes were used. The scene of the short
cases at GAIN 12 has holes of various lengths. The second scene has a run
of 62 holes at the start of tile 0 of view 7 in lines 1 to 3 and none in
line 0. The waits are given in the following table, in cycles.

=========== ===== ============== ============ ============= ================
Width       *m*   Derived        No hole run  Short cases'  Run of 62 holes
                                 (line 0)     scene
=========== ===== ============== ============ ============= ================
514         2     394 to 432     394          408 to 420    432
3330        2     394 to 432     394          414 to 416    432
526         14    370 to 408     370          388 to 396    408
2318        14    370 to 408     n/a          386 to 408    n/a
542         30    338 to 376     338          352 to 356    376
556         44    310 to 348     310          326 to 348    348
612         100   198 to 236     198          214 to 224    236
662         150   98 to 136      98           114 to 116    136
692         180   38 to 76       38           54 to 56      76
712         200   none to 36     n/a          14 to 16      36
722         210   none to 16     n/a          none          16
732         220   none           n/a          n/a           none
768         0     none           n/a          none          n/a
=========== ===== ============== ============ ============= ================

The rows at 200 and 210 used a blanking of 12 cycles, since their waits are
shorter than 32. The scene of the short cases puts the panel's line start
between the two bounds, 16 to 28 cycles after the first. The runs in which
the input fell behind, with the blanking of a panel line at the given
widths, are given in the following table. The lateness is the growth, at
each line start of the first frame, of the delay of a line's first position
against its slot, in cycles. It grew further in the second frame, since the
panel keeps its delay through the vertical blanking.

=========== ===== =============== ================ ================
Width       *m*   Blanking        Measured         Derived
=========== ===== =============== ================ ================
3330        2     280             130 to 132       114 to 152
2318        14    280             106 to 108       90 to 128
2846        30    280             80 to 90         58 to 96
3116        44    280             46 to 48         30 to 68
518         6     392             10 to 16         none to 32
518         6     408             none, 12 to 14   none to 16
                                  in frame 1
1204        180   16              38 to 40         22 to 60
1204        180   80              none             none
868         100   240             none             none
768, 988    0,    16              none             none
            220
=========== ===== =============== ================ ================

At the blanking of the specification, 440 - 2\ *m* cycles, neither scene
left a line late at 514, 544, 692, 1204 and 3330, over one to three frames
of three or four lines, and every line gave 1.96 to 1.99 cycles per pixel.
At 518 with 408 cycles, 20 short of that blanking, the scene of the short
cases left lines 12 to 14 cycles late in its second frame.
