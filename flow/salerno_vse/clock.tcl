# ============================================================================
# clock.tcl : top clock trees with macros and slices beside them
# ============================================================================

# Clock nets are estimated on M5, where the trees run, and not with the
# platform's average clock resistance, which is nearly three times higher.
set_wire_rc -clock -layer M5

# Pin buffers
# Placement repair buffers each port at its driver or first load, so the
# wire to a far pin stays behind the buffer, and a slice's scan output took
# 500 ps to reach its pin. A port whose nearest cell is over 20 um from its
# pin gets a second buffer at the pin, and the tree stage's repair then
# buffers the wire between the two.
proc buffer_port_pins {cell limit_um} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set inset [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
  set added 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![llength [$net getITerms]]} {
      continue
    }
    lassign [$bterm getFirstPinLocation] found x y
    set nearest inf
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] cell_x cell_y
      set nearest [expr {min($nearest, abs($cell_x - $x) + abs($cell_y - $y))}]
    }
    if {[ord::dbu_to_microns $nearest] <= $limit_um} {
      continue
    }
    set x [expr {min(max($x, [$core xMin] + $inset), [$core xMax] - $inset)}]
    set y [expr {min(max($y, [$core yMin] + $inset), [$core yMax] - $inset)}]
    insert_buffer -buffer_cell $cell -net [$net getName] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name pin_buffer_[incr added]
  }
  puts "cts: $added pin buffers"
}
buffer_port_pins BUFx4_ASAP7_75t_L 20.0

# The line buffers and the slices leave the core tree for the build. With
# the slices on it as sinks, the tree builder delayed every top register to
# balance the slices' own insertion delay and spread the flops from 240 to
# 710 ps. Each slice gets a buffer of its own instead, fed from the tree
# where the arrival is the flops' mean less the slice's insertion delay of
# about 270 ps (its view's clock tree paths are 147 to 284 ps at SS).
set macro_clock_buffer BUFx6f_ASAP7_75t_L
set block_clock_buffer BUFx12f_ASAP7_75t_L
set macro_clocks [detach_macro_clocks core_clk fake*]
set block_clocks [detach_macro_clocks core_clk slice]

clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size 24 \
  -macro_clustering_size 8 \
  -macro_clustering_max_diameter 60 \
  -apply_ndr none

# The macro buffers hang on the clock gates' first level, so the line
# buffers are clocked ahead of the flops. Their read paths gain, and their
# inputs' hold needs fewer delay cells.
attach_macro_clocks $macro_clocks clkbuf_1_*_core_clk
attach_block_clocks $block_clocks core_clk 270.0

# The scan links see the tree's spread of about 250 ps, and their hold
# repair reached the default limit of delay cells with 103 ps still short.
set shift_buffer_percent 60
