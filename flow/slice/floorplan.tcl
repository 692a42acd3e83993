# ============================================================================
# floorplan.tcl : slice outline, tile macros, pins and supply grid
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Scan netlist and macros at the starting utilization, in the proportions of
# the slice's slot beside the spine
set cell_area   [instance_area cells]
set macro_area  [instance_area macros]
set core_area   [expr {($cell_area + $macro_area) / $start_utilization}]
set core_width  [snap [expr {sqrt($core_area / $aspect_ratio)}] [expr {4 * $site_width}]]
set core_height [snap [expr {$core_area / $core_width}] [expr {2 * $row_height}]]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set core_left [expr {$core_margin}]
set core_top  [expr {$core_margin + $core_height}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, die %.3f x %.3f um" $cell_area $macro_area $die_width $die_height]

# ----------------------------------------------------------------------------
# Tile macros
# ----------------------------------------------------------------------------
# Banks by name, buffers a and b
set banks {}
foreach tile [instances_of fakeregfile_128x64] {
  regsub {_[ab](\.u_macro)$} [$tile getName] {\1} bank
  dict lappend banks $bank $tile
}
if {[dict size $banks] != 4 || [llength [concat {*}[dict values $banks]]] != 8} {
  error "floorplan: expected 4 banks of 2 tile macros, found [dict keys $banks]"
}

# One pair a bank along the edge away from the spine, each pair centred on
# its quarter of the width so that its bank pipeline sits below it
lassign [master_size fakeregfile_128x64] tile_width tile_height
set pair_width [expr {2 * $tile_width + $channel_width}]
set pair_pitch [expr {$core_width / 4}]
set tile_y     [expr {$core_top - $tile_height}]

set index 0
foreach bank [lsort -dictionary [dict keys $banks]] {
  lassign [dict get $banks $bank] west east
  set x [snap [expr {$core_left + ($index + 0.5) * $pair_pitch - $pair_width / 2}] $site_width]
  place_facing_pair $west $east $x $tile_y $channel_width
  incr index
}

# The pin channels are kept free of logic during global placement, so that
# the hold buffers of the macro inputs find room there later.
foreach {west east} [concat {*}[dict values $banks]] {
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  set channel [odb::dbBlockage_create $block [$west_box xMax] [$west_box yMin] [$east_box xMin] [$east_box yMax]]
  $channel setSoft
}

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master  TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# All on the spine edge, broadcast west, clock central, drain east
set middle [expr {$die_width / 2}]
pin_row {scan_en scan_in* rst_n slice_id* bc_valid bc_data* bc_credit} bottom 2 [expr {$middle - 3}]
pin_row {core_clk} bottom [expr {$middle - 1}] [expr {$middle + 1}]
pin_row {dr_credit dr_valid dr_tag* dr_data* scan_out*} bottom [expr {$middle + 3}] [expr {$die_width - 2}]

# ----------------------------------------------------------------------------
# Supply grid
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Rails, M5 and M6 straps, supply pins on M6
define_pdn_grid -name core -pins $supply_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Macro rails on M4, reached by the M5 straps
define_pdn_grid -name tile_macros -macro -cells fakeregfile_128x64 \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid tile_macros -layers {M4 M5}

pdngen
