=======================
salerno-vse test files
=======================

1. Case files
=============

Each bench case lives in its own folder under tests/cases/. The reference
model writes two files there from the case's description, and the
testbench reads both with ``$readmemh``.

1.1 Stimulus
------------

``stim.hex`` holds one 64-bit word a line, in hexadecimal. Bits [63:60] are
the operation and the rest its operand, as listed in the following table.
The testbench executes the words in order.

==== ================== ==================================================================
Op   Name               Operand and action
==== ================== ==================================================================
0    word               [47:0] in_data, [48] in_sof, [49] in_eol, [50] in_cfg. Offered
                        with in_valid high until accepted, then the next word follows
                        in the next cycle.
1    line               [31:0] N. Wait until N core cycles have passed since the previous
                        line operation (the first one starts the count), then go on.
2    idle               [31:0] N. Hold in_valid low for N core cycles.
3    core reset         [31:0] N. Assert core_rst_n low for N core cycles, at once,
                        then release it.
4    olink reset        [31:0] N. Assert olink_rst_n low for N output-link cycles.
5    olink period       [31:0] P. From now on, run olink_clk with a period of P ps.
6    wait output        [31:0] F. Wait until F output frames have been checked.
7    slot               [31:0] N. Wait until N core cycles have passed since the previous
                        slot began, then go on. The first slot, and a slot with N = 0,
                        begins where it goes on. The pixels that follow belong to the
                        slot and count towards the input rate.
15   end                Wait for the expected output to complete, then finish.
==== ================== ==================================================================

1.2 Expected output
-------------------

``expect.hex`` holds one 32-bit word a line. Bits [31:28] are the kind, as
listed in the following table.

==== ================== ==================================================================
Kind Name               Meaning
==== ================== ==================================================================
0    pixel              [23:0] the next active panel pixel {R, G, B}
1    frame              Start of an output frame: [11:0] its width in pixels and
                        [23:12] its height in lines. The pixels of the frame follow.
2    resync             [15:0] N. A reset or a deliberate disturbance comes before the next
                        frame, so the number of output frames until it is timing
                        dependent. The next expected frame is compared with the first
                        output frame, among the next N, whose first line equals the
                        frame's first line. Output frames before it are not compared.
15   end                No more frames.
==== ================== ==================================================================

The testbench compares every pixel shown while data enable is active with
the next pixel word, in order, from the first output frame on (or from the
frame found by a resync), and checks that each frame has the stated
number of lines and pixels. It also checks the sync widths and the data
enable window against the timing registers of the case, and that no pixel of
a compared frame was an underrun.

2. Drain deadline
=================

Frame 2 of the edges case checks the start level against the drain at a tile
start. Its lines have holes of 62 pixels at the start of tiles 1, 2 and 3 in
view 7. The panel waits at the start hold before the frame comes, and the
input is paced at the panel's line rate, so each tile of line 0 is complete
only about when the panel reaches it. The case passes when no pixel of the
frame is an underrun.

The lowest FIFO level seen by the read side during line 0 of that frame was
measured with a monitor on the panel timing, outside the testbench, and is
given in the following table.

=========== ============ ===============
Start level With holes   Without holes
=========== ============ ===============
32 pixels   1 entry      9 entries
64 pixels   9 entries    17 entries
=========== ============ ===============

The holes cost 8 entries, as derived in the specification, section 11.2. The
testbench does not read the level, so at a start level of 32 pixels the case
still passes, with one entry in hand.
