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

===== ======== ============================================== ============================================== ====================================
Item  Severity Failing case                                   Fix                                            Covered by
===== ======== ============================================== ============================================== ====================================
R1    high     Foreground d = +0.5 and background d = +1.5625 Background splat dropped when the floors of   Bench case edges; pipeline model
               put two operations on odd word 50 in one slot, the two destinations differ by at most one
               at distance 1
R2    high     Hole fill at a tile end needed the next,       Trailing run filled from a record of the next  Bench case edges (both signs)
               unfinished tile (d_f = -20, d_b = -4, object   tile's lowest covered pixel, taken at
               ending at input 3083)                          write-back (section 9.3)
R3    high     Drain stalled by a full FIFO while splats      Splat issue stalls on an unreleased buffer;    Message model; bench case
               reused its buffer; panel phase undefined       panel holds for the frame-start pixel          backpressure
R4    medium   Forwarding window off by one (distance 5 read  P5 register is history entry 0; compare covers Pipeline model with distances 2 to 6
               old data)                                      distances 2 to 5; read-before-write model      and its cut-window failure; bench
                                                                                                             case forward
R5    high     Core reset changed five Gray bits at once; a   Each reset stretched into the other domain;    Bench case core_reset (2-cycle
               short reset pulse could be missed              flush handshake holds both pointers at zero    pulse)
R6    high     Output-link reset restarted with old pixels    Discard until a frame-start tag; cfg_dec       Bench case olink_reset
               and lost the panel registers                   resends the output-side set
R7    high     Last line of a frame waited for the next       HEIGHT register; last line flushed after its   Bench cases workload and width
               frame                                          in_eol; early in_sof ends the frame
R8    medium   Reload in vertical blanking hit pixels in      Reload is a stream marker; each unit switches  Bench cases reload and formats
               flight                                         its own copy
R9    medium   scan_en timed in func left every scan mux live Case analysis in func; scan timed in shift;    signoff run --early in CI on both
                                                              chains within one domain                       levels
R10   high     P2 held two chained 8x8 products               Factors computed before issue, one product a   Trial placement at SS in runs/
                                                              stage
R11   high     Frozen at the base period, the ECO would need  RTL pipelined for 0.8418 ns; repair margin     Trial placement timed at 0.8418 ns
               more than 4% of the instances                  33 ps; base SLVT at most 20%                   in runs/; Vt-mix script
R12   medium   u_split did not fit between the line-buffer    Macro rows flush with the core edges; own      Top placement and global route,
               rows                                           column for u_split and the broadcast head      layout picture in runs/
R13   medium   Slice estimates added to 28,100 cells          Estimates corrected; counts taken at first     Cell counts in the specification
                                                              synthesis
===== ======== ============================================== ============================================== ====================================

2. Findings on the specification
================================

A second reading of the plan found the cases of the following table. The
specification settles each as shown.

===== ======== ============================================== ============================================== ====================================
Item  Severity Failing case                                   Fix                                            Covered by
===== ======== ============================================== ============================================== ====================================
S1    high     A hole run across a tile boundary in one view  The trailing run takes R from a record kept at Bench case edges; message model
               held buffer A of the other view, so splat      write-back, so the drain never waits for the   with two views
               issue stalled and the engine hung              next tile's drain
S2    high     Blend factors ignored stored coverage, so a    A farther splat takes u = F1 x (255 - K) / 255 Bench cases edges and forward;
               far splat over a half-covered pixel showed     (one product in P2); the result no longer      pipeline model
               about half its colour, and the result depended depends on the order of a near and a far
               on arrival order                               splat
S3    high     Late pixels left in the output FIFO blocked    The generator discards entries until a         Bench case late; bench case
               the frame start for good                       frame-start (or line-start) entry is at the    core_reset
                                                              head
S4    medium   Tile buffers kept old words after a core reset All tile words cleared after each core reset;  Bench case core_reset
                                                              no credit until done
S5    medium   Output clock 100 ppm fast drifted 950 pixels   Hold at the end of each horizontal blanking    Bench case late (100 ppm fast)
               a frame past the FIFO                          until the line's first pixel is at the head
===== ======== ============================================== ============================================== ====================================

3. Changes to the plan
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
