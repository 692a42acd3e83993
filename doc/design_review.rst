======================================
salerno-vse design review findings
======================================

1. Findings on the plan
=======================

The plan was reviewed against the customer's requirements by reading only,
before any design work. Each finding was worked through a concrete case and
fixed in the plan. The following table gives the failing case, its severity,
the fix and the test or run that covers it. Bench cases are named by their
folder under tests/cases/.

.. list-table::
   :header-rows: 1

   * - Item
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - Foreground d = +0.5 and background d = +1.5625 put two operations on odd word 50 in one slot, at distance 1
     - Background splat dropped when the floors of the two destinations differ by at most one
     - Bench case edges; pipeline model
   * - R2
     - high
     - Hole fill at a tile end needed the next, unfinished tile (d_f = -20, d_b = -4, object ending at input 3083)
     - Trailing run filled from a record of the next tile's lowest covered pixel, taken at write-back (section 9.3)
     - Bench case edges (both signs)
   * - R3
     - high
     - Drain stalled by a full FIFO while splats reused its buffer; panel phase undefined
     - Splat issue stalls on an unreleased buffer; panel holds for the frame-start pixel
     - Message model; bench case backpressure
   * - R4
     - medium
     - Forwarding window off by one (distance 5 read old data)
     - P5 register is history entry 0; compare covers distances 2 to 5; read-before-write model
     - Pipeline model with distances 2 to 6 and its cut-window failure; bench case forward
   * - R5
     - high
     - Core reset changed five Gray bits at once; a short reset pulse could be missed
     - Each reset stretched into the other domain; flush handshake holds both pointers at zero
     - Bench case core_reset (2-cycle pulse)
   * - R6
     - high
     - Output-link reset restarted with old pixels and lost the panel registers
     - Discard until a frame-start tag; cfg_dec resends the output-side set
     - Bench case olink_reset
   * - R7
     - high
     - Last line of a frame waited for the next frame
     - HEIGHT register; last line flushed after its in_eol; early in_sof ends the frame
     - Bench cases workload and width
   * - R8
     - medium
     - Reload in vertical blanking hit pixels in flight
     - Reload is a stream marker; each unit switches its own copy
     - Bench cases reload and formats
   * - R9
     - medium
     - scan_en timed in func left every scan mux live
     - Case analysis in func; scan timed in shift; chains within one domain
     - signoff run --early in CI on both levels
   * - R10
     - high
     - P2 held two chained 8x8 products
     - Factors computed before issue, one product a stage
     - Trial placement at SS in runs/
   * - R11
     - high
     - Frozen at the base period, the ECO would need more than 4% of the instances
     - RTL pipelined for 0.8418 ns; repair margin 33 ps; base SLVT at most 20%
     - Trial placement timed at 0.8418 ns in runs/; Vt-mix script
   * - R12
     - medium
     - u_split did not fit between the line-buffer rows
     - Macro rows flush with the core edges; own column for u_split and the broadcast head
     - Top placement and global route, layout picture in runs/
   * - R13
     - medium
     - Slice estimates added to 28,100 cells
     - Estimates corrected; counts taken at first synthesis
     - Cell counts in the specification

2. Findings on the specification
================================

A second reading of the plan found the cases of the following table. The
specification settles each as shown.

.. list-table::
   :header-rows: 1

   * - Item
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - high
     - A hole run across a tile boundary in one view held buffer A of the other view, so splat issue stalled and the engine hung
     - The trailing run takes R from a record kept at write-back, so the drain never waits for the next tile's drain
     - Bench case edges; message model with two views
   * - S2
     - high
     - Blend factors ignored stored coverage, so a far splat over a half-covered pixel showed about half its colour, and the result depended on arrival order
     - A farther splat takes u = F1 x (255 - K) / 255 (one product in P2); the result no longer depends on the order of a near and a far splat
     - Bench cases edges and forward; pipeline model
   * - S3
     - high
     - Late pixels left in the output FIFO blocked the frame start for good
     - The generator discards entries until a frame-start (or line-start) entry is at the head
     - Bench case late; bench case core_reset
   * - S4
     - medium
     - Tile buffers kept old words after a core reset
     - All tile words cleared after each core reset; no credit until done
     - Bench case core_reset
   * - S5
     - medium
     - Output clock 100 ppm fast drifted 950 pixels a frame past the FIFO
     - Hold at the end of each horizontal blanking until the line's first pixel is at the head
     - Bench case late (olink_clk 286 ppm fast)

3. Findings on the changes
==========================

The changes of section 4 were read again against the requirements, with the
same method. Item C7 was found later by the four-state reset check on the
placed netlist, and items C8 to C10 by probes at the ports of the frozen
RTL. The following table gives the faults found, the action taken
and what covers them. Bench cases are named by their folder under
tests/cases/.

.. list-table::
   :header-rows: 1

   * - Item
     - Severity
     - Failing case
     - Action
     - Covered by
   * - C1
     - high
     - A set sent during the start hold after an output-link reset, or a blanking reload sent after the panel has passed line AAH, waits a whole frame, so the first frame is shown on the old timing
     - Fixed: a set that arrives after line AAH is applied at the start position of the next frame, and the counters are loaded from it before the hold is judged (specification, section 15). The output checker follows every newer set from the start hold
     - Bench case olink_reset (a set of another size and shorter back porches written while the panel waits at the start hold after the reset) and bench case protocol (each set of the next frame written after the frame before has been shown). The RTL before the fix fails both
   * - C2
     - medium
     - With constant alpha 128, a near splat followed by an opaque far one leaves the far one hidden, while the other order shows it, because u is taken from coverage and not from opacity
     - Specified as the behaviour of the design, with its reason: the word keeps coverage, and an opacity result in P2 would have to close a loop of select, product, add and clamp within the two cycles between operations on one word (specification, section 8.2). The slice RTL is not changed. Opaque splats agree in both orders within two codes
     - Bench case forward, line 0 (a translucent splat on an opaque neighbour, first in views 0 to 3 and second in views 4 to 7, both orders compared with the model)
   * - C3
     - medium
     - A 62-pixel hole at the start of a tile in view 7 delays the first drained pixel of that tile by up to 32 cycles, which uses up the margin of a start level of 32 pixels
     - Fixed: START_LEVEL is 64 pixels, and the start hold takes the whole first line when the line is shorter. In the case below the lowest FIFO level in line 0 is 9 entries, against 1 entry at 32 pixels
     - Bench case edges, frame 2 (holes at the start of tiles 1 to 3 in view 7, panel waiting at the start hold, input paced)
   * - C4
     - medium
     - For a width whose remainder modulo 256 lies between 1 and 162 and with two tiles or more, the first position of a line waits for the release of the line's last but one tile; at a width of 300 a line takes about 841 cycles
     - Specification states the line-start wait with the output paced by the panel, 398 - 2m to 436 - 2m cycles for a remainder m from 1 to 219, and the horizontal blanking of 440 - 2m cycles that covers it (section 9.1)
     - Bench case workload (widths 514, 544 and 692 with that blanking, each line counted from its slot) and case bad_blanking through `make rate-bad`; bench cases width and protocol (widths 1000, 200, 272, 528)
   * - C5
     - medium
     - The clearing point of the lead record could be read as the start of a tile's drain, which loses a right neighbour written before the tile completes
     - Specification states that the record of tile n + 1 is cleared when tile n - 1 is released
     - Bench case protocol, frame 4 (the right neighbour of a run before pixel 1024 is written by position 1013, before tile 3 completes, and no later position writes below pixel 1087). A record cleared at the start of the drain was also seen to fail cases edges, width and protocol in a trial build
   * - C6
     - low
     - in_ready falls at the fifth edge after core_rst_n falls while the input logic is in reset from the fourth, so one word can be taken by logic in reset; the slice takes reset one edge later than the interface states
     - Fixed: in_ready is cleared from the register level ahead of the input logic's in the reset tree; the interface states the slice's first accepted cycle as the third
     - Bench case core_reset (the bench allows up to eight cycles for in_ready to fall, so the exact edge is not checked)
   * - C7
     - low
     - In a four-state simulation of the placed netlist from an unknown start, with both resets held for one cycle of their own clock, the output-side set (`u_ilv.hsw` and the rest) turns unknown a few output-link cycles after reset, and so do `olink_hsync`, `olink_vsync` and `olink_de`. The RTL from the same start resolves, so this was read as the netlist's X pessimism in the configuration handshake, which is not proven
     - The interface specification now asks for a power-up reset of both domains together for at least 64 core cycles (16 output-link cycles), with which the netlist resolves. The handshake is not changed
     - Own check four-state-top (power-up reset of 64 and 16 cycles)
   * - C8
     - high
     - A core reset of one or two cycles in traffic puts bcast and the core side of view_ilv in reset two cycles before the slices' units and releases them two cycles earlier, so bc_credit pulses and drained items of the last cycles cross into counters that were just reloaded, and the credit counters pass their limit
     - Fixed: the reset tree holds every captured core reset at least eight cycles and gives every top unit three register levels below the trunk, as a slice's units have, so both ends of each slice port enter and leave reset on the same edge (specification, section 15; interface specification, section 6.1)
     - Bench case reset_pulse (a two-cycle core reset before pixel 32 of line 2 of the fourth 64 x 3 frame, the last two frames compared). The RTL before the fix fails it on `a_drain_credit`
   * - C9
     - high
     - An immediate marker after a blanking marker reloads the slices at once but leaves their reload armed, so a DEPTH, BCCR or CACR write after it is loaded at the next frame start
     - Fixed: slice_in clears its armed reload at a marker with IMR, as in_fmt and layer_split do
     - Bench case reload_cancel (SRCR 2 then 1, and 2 then 3, each followed by writes to DEPTH, BCCR and L1CACR with no marker). The RTL before the fix fails it at the first pixel of the next frame
   * - C10
     - medium
     - A core reset a few cycles after a marker reloads cfg_dec's request flop and offered set while the handshake is open, so the output side captures the reset values and applies them
     - Fixed: the request flop is cleared only in an output-link reset, and the offer takes the reset values only while no request is open (interface specification, section 5.2)
     - Bench case marker_reset (a new set, SRCR 1 and a core reset of 2,720 cycles four cycles later). The RTL before the fix fails it on the vertical sync of the reset values

4. Changes to the plan
======================

The following changes were made while the specification was written. None
relaxes a requirement.

* The slice takes its number on a port (`slice_id`) tied at the top, since
  the four copies are one netlist and disparity and interleave need the
  global view number.
* The interleave mask is applied in the slice, so `view_ilv` only ORs the
  eight masked views and holds no per-view registers.
* Stage P2 holds the product u of finding S2 in place of a plain selection,
  with issue to write-back still five cycles.
* The slice pins lie on its south edge, so the north row of slices stands in
  R0 and the south row is mirrored (MX). The plan had the mirror image of
  this, which is equivalent.
* VIEWS_PER_SLICE stays at 2 although the first synthesis gave 51,273 cells a
  slice, because one view a slice would leave four views and 24 macros.

5. Sign-off runs
================

The first whole sign-off runs of both levels are recorded in
runs/first_signoff.rst, the clock tree decisions in runs/clock_tree.rst and
the project's own checks in runs/own_checks.rst. Each miss of those runs
stands in the project's pending list with its figure. The runs led to the
following changes, each recorded with its report:

* The lead record's clock-gate enable compares both write offsets ahead of
  the pick (gating check -77.8 ps after the first clock tree).
* The testbench turns the assertions on once both power-on resets have
  settled (gate-level runs from random state failed at time zero).
* The interface specification states a power-up reset of 64 core cycles
  (review item C7).
* The slices' scan inputs, stitched after placement, are held as inserted
  pins in the top's equivalence checks. The 30 `u_ilv.fifo_head` registers
  that stayed undecided were then decided with no change to the design.
