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
