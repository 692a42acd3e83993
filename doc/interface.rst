=============================================
salerno-vse interface specification
=============================================

1. Design
=========

This document gives what is seen at the ports and registers of salerno-vse
and of its hardened partition `slice`: the ports, the transfers on them, the
register map with its reload rules, the panel timing, what a reset of each
clock domain alone does, and the outcome wherever two requests meet on one
address or resource. The function behind the ports (format expansion, layer
split, disparity, blending, hole fill and interleave) is given in the
salerno-vse specification.

2. Ports
========

2.1 Top level
-------------

The ports of `salerno_vse` are listed by interface in the following table.

================= ====== ===== ======================================================
Port              Dir    Width Function
================= ====== ===== ======================================================
core_clk          in     1     Core clock
core_rst_n        in     1     Core reset, low active, asynchronous assertion
in_data           in     48    Pixel word or configuration packet
in_valid          in     1     Word valid
in_sof            in     1     First pixel of a frame
in_eol            in     1     Last pixel of a line
in_cfg            in     1     Word is a configuration packet
in_ready          out    1     Word accepted on a rising edge with in_valid
olink_clk         in     1     Output link clock
olink_rst_n       in     1     Output link reset, low active, asynchronous assertion
olink_pix0        out    24    Even panel pixel {R, G, B}
olink_pix1        out    24    Odd panel pixel {R, G, B}
olink_hsync       out    1     Horizontal sync, polarity by GCR.HSPOL
olink_vsync       out    1     Vertical sync, polarity by GCR.VSPOL
olink_de          out    1     Data enable, polarity by GCR.DEPOL
scan_en           in     1     Scan shift enable
scan_in           in     8     Scan chain inputs
scan_out          out    8     Scan chain outputs
================= ====== ===== ======================================================

A pixel word carries ARGB or a packed format in `in_data[31:0]` and depth in
`in_data[47:32]`. A configuration packet carries the register value in
`in_data[31:0]` and the byte address in `in_data[43:32]`. For a packet,
`in_data[47:44]`, `in_sof` and `in_eol` are ignored. `in_ready` comes
straight from a register, and every input is captured straight into a
register.

2.2 Slice
---------

The ports of `slice` are listed in the following table. Both directions use
credits, and every port is registered at both ends.

============ ====== ========== ==================================================
Port         Dir    Width      Function
============ ====== ========== ==================================================
core_clk     in     1          Core clock
rst_n        in     1          Synchronous reset, low active
slice_id     in     2          Slice number, tied at the top
bc_valid     in     1          Broadcast item valid
bc_data      in     112        Broadcast item (specification, section 6.1)
bc_credit    out    1          One broadcast FIFO entry freed
dr_valid     out    1          Drain item valid
dr_data      out    48         Masked pixel of each local view (specification, section 9.4)
dr_tag       out    2          [0] first pixel of a line, [1] first of a frame
dr_credit    in     1          One drain entry freed in `view_ilv`
scan_en      in     1          Scan shift enable
scan_in      in     2          Scan chain inputs
scan_out     out    2          Scan chain outputs
============ ====== ========== ==================================================

The four slices are one netlist. The global view number of local view *v* of
the slice with `slice_id` *i* is 2\ *i* + *v*. `slice_id` is tied to a
constant at the top and is static in every mode.
3. Input link
=============

A word transfers on a rising edge of `core_clk` with `in_valid` and
`in_ready` both high. A word that has not been taken may be changed or
withdrawn. `in_sof` marks the first pixel of a frame and `in_eol` the last
pixel of a line. A line holds exactly SIZE.WIDTH pixels and the stream must
mark its last pixel with `in_eol`. `in_sof` may come only on the
first pixel of a line. Configuration packets may come between any two pixels
and travel in stream order with them.

The reset of the input logic changes at the sixth rising edge of `core_clk`
after `core_rst_n` falls, and the logic is in reset from the seventh edge.
`in_ready` falls at the sixth edge, so no word is taken while the input logic
is in reset, and a word taken at the sixth edge or before is lost with the
rest of the stream. `in_ready` stays low while the input logic is in reset
and for at least the first cycle after it.

The input may be offered at one word per cycle. The design accepts a
sustained rate of one pixel every two cycles when the horizontal blanking of
the input covers the wait at the start of a line (specification, section
9.1), and may accept faster for a short time while its buffers fill.

The formats of the pixel word are listed in the specification, section 4.2.

4. Output link
==============

The timing generator counts h from 0 to TOTALW and v from 0 to TOTALH.
Horizontal sync is active for h <= HSW and vertical sync for v <= VSH. Data
enable is active for AHBP < h <= AAW on lines AVBP < v <= AAH, and the pixel
outputs are zero outside data enable. The outputs are registered, with the
polarities of GCR (1 active high). The holds and the stand below fall at
h = AHBP, after the horizontal sync pulse, because the horizontal back porch
is at least one clock (section 5.1).

The generator holds at two points until the FIFO is ready, with all outputs
inactive meanwhile:

* At h = AHBP of the first active line (line AVBP + 1) it holds until the
  head entry carries the frame-start tag and the FIFO holds at least
  START_LEVEL (64) pixels, or the whole line if the line is shorter. While it
  holds, it reads and discards entries without that tag. The hold sits after
  the first line's back porch, so that the panel consumes as soon as the
  first tile of a line is drained.
* At h = AHBP of every later active line of a frame that passed the start
  hold, it holds until the head entry carries the line-start tag and the FIFO
  holds at least 64 pixels or the rest of the line. While it holds, it
  discards entries without the line-start tag. A head with the frame-start
  tag is kept, and the line is sent as an underrun.

A frame-start entry is read only at the first clock of its frame. During data
enable each clock reads one entry. When the FIFO is empty the pair shows the
background colour and the entry is not consumed. The rest of a frame cut by a
core reset is sent as underrun, because the pixels that follow the reset
belong to the next frame.

A received output-side set is applied at the last clock of line AAH, after
its front porch. Line AAH ends under the set in use, so the line counter
moves to AAH + 1 and counts on under the new set. If AAH + 1 is at or past
the new TOTALH, the counter returns to 0 at the end of that line. Lines that
the new set makes active before the next frame start take the hold of later
lines, so the generator holds at h = AHBP until an entry arrives, and a head
with the frame-start tag sends the line as underrun.

A set that arrives after that clock is applied at the start position of the
next frame (h = AHBP of line AVBP + 1), whether or not the generator holds
there. The generator stands at that position for two clocks, with all
outputs at the inactive levels of the set in use before it. It applies the
set and loads its counters with the start position of the new set on the
second clock, and judges the start hold on the new set from the next. A set
received on the second clock of the stand is applied by a second stand of
two clocks. A set sent during the start hold, or a blanking reload that
reaches the output side after line AAH, is therefore in use for the next
frame shown. During a core reset no set is applied at the start position.

The first set after an output-link reset is applied at once.

5. Registers
============

5.1 Register map
----------------

Registers are written only, by configuration packets. The layout of the
timing, global, reload, background and layer registers follows the LTDC
register block (SSCR, BPCR, AWCR, TWCR, GCR, SRCR, BCCR, L1PFCR, L1CACR,
L1BFCR, L2CACR, L2BFCR). Layer 1 is the foreground layer and layer 2 the
background layer. Fields not listed are ignored. A write to an address not
listed changes nothing and still travels in the stream. The registers are
listed in the following table.

======= ======== ================================================ ============ ==================
Address Name     Fields                                           Reset        Used by
======= ======== ================================================ ============ ==================
0x008   SSCR     HSW [27:16], VSH [11:0]                          0x002B_0009  output side
0x00C   BPCR     AHBP [27:16], AVBP [11:0]                        0x00BF_0051  output side
0x010   AWCR     AAW [27:16], AAH [11:0]                          0x083F_08C1  output side
0x014   TWCR     TOTALW [27:16], TOTALH [11:0]                    0x0897_08C9  output side
0x018   GCR      HSPOL [31], VSPOL [30], DEPOL [29]               0x2000_0000  output side
0x024   SRCR     IMR [0], VBR [1]                                 none         every unit
0x02C   BCCR     BCRED [23:16], BCGREEN [15:8], BCBLUE [7:0]      0x0000_0000  slice, output side
0x094   L1PFCR   PF [2:0]                                         0x0000_0000  in_fmt
0x098   L1CACR   CONSTA [7:0]                                     0x0000_00FF  slice
0x0A0   L1BFCR   BF1 [10:8], BF2 [2:0]                            0x0000_0607  slice
0x118   L2CACR   CONSTA [7:0]                                     0x0000_00FF  slice
0x120   L2BFCR   BF1 [10:8], BF2 [2:0]                            0x0000_0607  slice
0x0C0   SIZE     WIDTH [27:16], HEIGHT [11:0]                     0x0F00_0870  layer_split, slice
0x0C4   DEPTH    GAIN [23:16] (signed), ZPLANE [15:0]             0x0000_8000  slice
0x0C8   EDGE     THRESH [15:0]                                    0x0000_1000  layer_split
0x0CC   ILV      SLANT [10:8], OFFSET [2:0]                       0x0000_0000  slice
======= ======== ================================================ ============ ==================

The horizontal timing fields count `olink_clk` cycles, each of two pixels, and
the vertical fields count lines, both as accumulated values less one in the
manner of the LTDC. The reset values give the counts of the CTA 3840 x 2160
timing (2200 clocks by 2250 lines) with active-low syncs. SIZE.WIDTH must be
even and at most 3840, and SIZE.HEIGHT at least 2. The active area of the
panel timing must equal SIZE, and its horizontal back porch must be at least
one clock (AHBP > HSW).

5.2 Shadow and active copies
----------------------------

Every unit that uses a register holds a shadow copy and an active copy of it.
A configuration item reaches each unit in stream order and updates that
unit's shadow copy when it passes. A write to SRCR is the reload marker.

* With IMR set, each unit copies its shadow registers to its active registers
  when the marker passes it. Items behind the marker use the new values.
* With VBR set and IMR clear, each unit arms a reload and copies its shadow
  registers when the next frame-start pixel reaches it, before using that
  pixel. Writes that pass the unit between the marker and that pixel are
  included.
* With neither bit set, nothing is reloaded, an armed reload stays armed,
  and no output-side set is sent.
* With both bits set, the reload is immediate.
* An immediate reload cancels an armed one.

`in_fmt` takes an armed reload at the `in_sof` pixel. The output side of
`layer_split` and `slice_in` take it at the first position of the frame that
they emit. A core reset returns every register copy in the core domain to its
reset value.

`in_fmt`, the output side of `layer_split`, `slice_in` and `cfg_dec` switch
when the marker reaches them. A slice applies its active DEPTH, CACR, BFCR
and SIZE copies to each position as it leaves `slice_in`. It applies BCCR and
ILV to whole lines: the drain of a line uses the copies that were active when
the first position of that line left `slice_in`.

The output side of `view_ilv` receives the output-side set (SSCR, BPCR, AWCR,
TWCR, GCR, BCCR) from `cfg_dec` through a handshake each time an immediate or
blanking marker passes `cfg_dec`, and applies it when the last active line of
its frame ends or at the next start position (section 4). The set carries the
shadow values at the time the marker passed. A set offered while the previous
handshake is open waits, and only the newest waiting set is sent.

A core reset sends no set and drops a waiting one. It leaves an open
handshake and its set unchanged until the acknowledge returns, so the output
side keeps the set it has or applies the set of that handshake, never the
reset values.

6. Resets
=========

`core_rst_n` and `olink_rst_n` are synchronized into their own domains by
`reset_sync` and distributed through registered trees. Each reset is also
synchronized into the other domain. Every register uses synchronous reset.
Each reset must be held for at least two cycles of its own clock, and at
power-up both must be asserted together for at least 64 `core_clk` cycles
(16 `olink_clk` cycles). From an unknown start, a shorter power-up reset
leaves the output-side set unknown in a four-state simulation of the netlist.

During a core reset `in_ready` is low, the FIFO is flushed, and the output
side runs the programmed timing without holds and shows the background
colour during data enable. After it the tile buffers are cleared, the
splitter starts a new frame at the next `in_sof`, and the output side holds
at the end of vertical blanking for a frame-start pixel.

During an output-link reset the outputs are held inactive (syncs at the
inactive level of the reset polarities, data enable low, pixels zero), and
the FIFO is flushed. The core side of `view_ilv` discards drained pixels
during the reset and after it until one carries the frame-start tag, and the
input link keeps taking words, so a frame that drains during the reset is
not shown.

After an output-link reset the generator starts at h = 0, v = 0 on the reset
values until the resent set is applied. `cfg_dec` resends the set it last
offered, or the reset values if a core reset has passed since then and any
handshake open at that reset has closed. If the output-link reset ends while
a core reset lasts, no set is resent, and the first set that `cfg_dec` sends
after the core reset is applied at once. This holds where `olink_rst_n` rises
at least 30 `core_clk` cycles after `core_rst_n` falls and at least 30 cycles
before it rises; nearer either edge, either may happen. The output side
applies the resent set at once, and a set that was waiting follows as a
normal set.

The FIFO flush holds both pointers at zero until both sides have seen the
reset. The read side is empty and the write side takes no entry meanwhile,
so a reset pulse shorter than one output-link period is still seen.

6.1 Latencies
-------------

A core reset reaches every unit of the core domain at the sixth rising edge
of `core_clk` after `core_rst_n` falls, through a two-stage synchronizer, a
trunk register and three register levels. In a slice the first of these
levels is the slice's `rst_n`, registered at the top, and the other two are
inside the slice, so both ends of every slice port enter and leave reset on
the same edge. The trunk holds every reset that the synchronizer captures for
at least eight cycles, so the units leave reset at the thirteenth edge after
the pin rises, or later. An output-link reset reaches the output side at the
fourth rising edge of `olink_clk` after `olink_rst_n` changes, through a
two-stage synchronizer and two register levels. A core reset reaches the
output side through a further eight-cycle stretch and a second synchronizer,
and an output-link reset reaches the core side through a synchronizer of its
own. `bc_valid` is low in the first two cycles after `rst_n` rises at the
slice, and the slice accepts items from the third.

7. Slice transfers
==================

Both directions between the top and a slice use credits. `bcast` starts with
eight credits for each slice after a core reset and sends an item only when
every slice has a credit. A slice returns one `bc_credit` pulse for each
entry that leaves its input FIFO. During its post-reset clear a slice accepts
items into the FIFO but pops none, so it returns no credit until the clear is
done. `dr_valid` sends one drained position with the masked pixels of both
local views. The slice starts with eight drain credits, and `view_ilv`
returns one `dr_credit` pulse for each item that leaves its gather buffer.
Every slice port is registered inside the slice, so no combinational path
crosses the boundary.

8. Requests that meet
=====================

The following table gives the outcome wherever two requests can meet on one
address or resource.

=============================================== ================================================================
Requests                                        Outcome
=============================================== ================================================================
Two splat operations on one tile word           Applied in stream order, as if one at a time (specification,
                                                section 8.3). Operations on one word are at least two cycles
                                                apart, and forwarding covers distances two to five.
Farther splat and a translucent, fully          Stream order decides. A farther splat after the covering one
covering splat on one pixel                     is hidden, one before it shows through (specification,
                                                section 8.2).
Splat of tile *n* + 2 against the drain of      The position waits until tile *n* is released. `bc_credit` and
tile *n* (same buffer)                          then `in_ready` fall meanwhile. No word of tile *n* + 2 is
                                                written before tile *n* is drained and cleared.
Drain read and clear of one word                The word is read and cleared on the same edge. The read returns
                                                the old word.
Trailing run against splats of the next tile    The run is emitted only once the positions up to 256(*n* + 1) + 95
                                                are written back, or the line has ended, so its fill colour is
                                                final.
Two writes to one register before a reload      The later write in stream order is loaded.
Register write against a reload marker          Stream order decides. A write ahead of an immediate marker is
                                                included, one behind it is not. A write that passes a unit
                                                between a blanking marker and the next frame start is included.
Immediate marker against an armed blanking      The immediate reload takes place and the armed one is cancelled.
marker
Register write against pixels                   Configuration items never overtake pixels. A unit applies new
                                                copies from the next item it handles after the marker.
Two output-side sets before vertical blanking   The newest set is applied. An earlier set still waiting is
                                                dropped.
Output-side set against the start hold          A set that arrives after line AAH is applied at the start
                                                position, and the start hold is judged on it.
Core reset against traffic                      Every item in the core pipeline is lost, the tile buffers are
                                                cleared, the FIFO is flushed, and the rest of the frame on the
                                                panel is underrun. Output resumes with the first frame whose
                                                start pixel enters after the reset.
Core reset against an open set handshake        The handshake and its set are left alone until the acknowledge
                                                returns. The output side keeps its set or applies the set of
                                                that handshake, never the reset values. A waiting set is
                                                dropped.
Output-link reset against traffic               The panel outputs go inactive and the FIFO is flushed. The core
                                                side discards drained pixels during the reset and after it up
                                                to the next frame-start pixel while input goes on, so a frame
                                                that drains during the reset is not shown. The output-side set
                                                is sent again and applied at once (section 6).
Core reset against output-link reset            Both take effect. The order of their release is free. An
                                                output-link reset that ends during the core reset is followed
                                                by no resent set (section 6).
Frame-start entry at the FIFO head mid-frame    The entry is kept for the next frame, and the line is sent as
                                                underrun.
Hold at the start of a line against late        Entries without the line-start tag are read and discarded.
entries of the previous line
FIFO read and write of one entry                The read side sees the entry only after its write pointer has
                                                crossed, so the order is the write order.
=============================================== ================================================================
