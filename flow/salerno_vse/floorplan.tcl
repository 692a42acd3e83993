# ============================================================================
# floorplan.tcl : top outline, slices, line buffers, pins and grid
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Two slice rows and the spine set the height, the 2:1 slot the width
lassign [master_size slice] slice_width slice_height
set core_height [expr {ceil((2 * $slice_height + $spine_width) / (2 * $row_height) - 1e-6) * 2 * $row_height}]
set die_height  [expr {$core_height + 2 * $core_margin}]
set die_width   [snap [expr {$die_height / $aspect_ratio}] [expr {4 * $site_width}]]
set core_width  [expr {$die_width - 2 * $core_margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set core_left   $core_margin
set core_right  [expr {$core_margin + $core_width}]
set core_bottom $core_margin
set core_top    [expr {$core_margin + $core_height}]
set spine_south [expr {$core_bottom + $slice_height}]
set spine_north [expr {$spine_south + $spine_width}]
puts [format "floorplan: cells %.1f um2, die %.3f x %.3f um, slice %.3f x %.3f um" \
  [instance_area cells] $die_width $die_height $slice_width $slice_height]

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------
# Two columns along the spine, the east strip left to the interleaver. A
# slice has every pin on its south edge, so the north row stands as drawn
# and the south row is mirrored about x to face the spine.
set slices [instances_of slice]
if {[llength $slices] != 4} {
  error "floorplan: expected 4 slices, found [llength $slices]"
}
set east_column [snap [expr {$core_right - $east_width - $slice_width}] $site_width]
set west_column [snap [expr {$east_column - $slice_channel - $slice_width}] $site_width]
set west_region [expr {$west_column - $core_left}]

foreach inst $slices column [list $west_column $west_column $east_column $east_column] row {south north south north} {
  if {$row eq "south"} {
    place_fixed $inst $column $core_bottom MX
  } else {
    place_fixed $inst $column $spine_north R0
  }
}

# ----------------------------------------------------------------------------
# Line buffers
# ----------------------------------------------------------------------------
# Two rows of four in the west region, flush with the core's north and
# south edges, colour south and depth north. The band between them carries
# the pixel stream, and the split logic keeps the column east of them.
set lines [instances_of fakeram_256x128]
if {[llength $lines] != 8} {
  error "floorplan: expected 8 line-buffer macros, found [llength $lines]"
}
lassign [master_size fakeram_256x128] line_width line_height
set input_column 12.0

# Pairs stand back to back, four sites apart, so that the snap of
# place_macro cannot make them overlap.
set pair_width [expr {ceil((2 * $line_width + $channel_width) / $site_width) * $site_width + 4 * $site_width}]

foreach {west east} [lrange $lines 0 3] index {0 1} {
  set x [snap [expr {$core_left + $input_column + $index * $pair_width}] $site_width]
  place_fixed $west $x $core_bottom R180
  place_fixed $east [expr {$x + $line_width + $channel_width}] $core_bottom MX
}
foreach {west east} [lrange $lines 4 7] index {0 1} {
  set x [snap [expr {$core_left + $input_column + $index * $pair_width}] $site_width]
  place_facing_pair $west $east $x [expr {$core_top - $line_height}] $channel_width
}

# The pin channels are kept free of logic during global placement, so that
# the hold buffers of the macro inputs find room there later.
foreach {west east} $lines {
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  set channel [odb::dbBlockage_create $block [$west_box xMax] [$west_box yMin] [$east_box xMin] [$east_box yMax]]
  $channel setSoft
}

# ----------------------------------------------------------------------------
# Unit regions
# ----------------------------------------------------------------------------
# Fence by unit name, in um
proc fence_units {name units left bottom right top} {
  set block  [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [ord::microns_to_dbu $left] [ord::microns_to_dbu $bottom] \
    [ord::microns_to_dbu $right] [ord::microns_to_dbu $top]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    if {[regexp "^([join $units |])\\." [$inst getName]]} {
      $group addInst $inst
      incr count
    }
  }
  puts "floorplan: region $name holds $count cells"
}

# The interleaver and its FIFO stay in the east strip at the output pins,
# which leaves the spine to the broadcast and drain stages. The input units
# find their column at the input pins unaided. A fence there counts the
# soft blockages of the line-buffer channels against its own area, and the
# placer then diverges.
fence_units east_strip {u_ilv} [expr {$east_column + $slice_width + $macro_halo}] $core_bottom $core_right $core_top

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
# Links centred on the spine, input west and output east
set middle [expr {$die_height / 2}]
pin_row {in_ready in_cfg in_eol in_sof in_valid in_data*} left [expr {$middle - 40}] [expr {$middle + 40}]
pin_row {olink_clk olink_de olink_hsync olink_vsync olink_pix0* olink_pix1*} right [expr {$middle - 40}] [expr {$middle + 40}]

# Clock and resets on the south edge. core_clk enters between the slice
# columns, so that its tree starts at the middle of the slices.
set split_column [ord::dbu_to_microns [[[lindex $lines end] getBBox] xMax]]
set east_strip   [expr {$east_column + $slice_width + $macro_halo}]
pin_row {core_clk} bottom [expr {$west_column + $slice_width + 1}] [expr {$east_column - 1}]

# Scan pins
# Each scan output stands on the south edge under the slice whose chain
# ends it, and a chain without a slice ends beside its own flops. The
# stitching cuts each clock's flops into strips from west to east, so a
# chain's input goes to the west region or the east strip by where the
# middle of its strip falls, counting the interleaver's flops as east.
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

set flop_count [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set clock [clock_port_of [$inst findITerm CLK]]
    dict incr flop_count "$clock [expr {[string match u_ilv.* [$inst getName]] ? "east" : "west"}]"
  }
}

set west_pins {core_rst_n scan_en}
set east_pins {olink_rst_n}
set column_pins [dict create]
set chain_index [dict create]
set chain_total [dict create]
foreach chain $scan_chains {
  dict incr chain_total [lindex $chain 2]
}
foreach chain $scan_chains {
  lassign $chain scan_in scan_out clock segments
  set west_count [expr {[dict exists $flop_count "$clock west"] ? [dict get $flop_count "$clock west"] : 0}]
  set east_count [expr {[dict exists $flop_count "$clock east"] ? [dict get $flop_count "$clock east"] : 0}]
  dict incr chain_index $clock
  set index  [dict get $chain_index $clock]
  set length [expr {double($west_count + $east_count) / [dict get $chain_total $clock]}]
  set middle [expr {($index - 0.5) * $length}]
  if {$middle < $west_count} {
    lappend west_pins [escaped $scan_in]
  } else {
    lappend east_pins [escaped $scan_in]
  }

  if {[llength $segments]} {
    set last [$block findInst [lindex $segments end-1]]
    set pin  [$last findITerm "scan_out\[[lindex $segments end]\]"]
    lassign [$pin getAvgXY] found pin_x pin_y
    set column [expr {[[$last getBBox] xMin] < [ord::microns_to_dbu $east_column] ? "west" : "east"}]
    dict lappend column_pins $column [list [ord::dbu_to_microns $pin_x] [escaped $scan_out]]
  } elseif {$middle < $west_count} {
    lappend west_pins [escaped $scan_out]
  } else {
    lappend east_pins [escaped $scan_out]
  }
}

pin_row $west_pins bottom [expr {$split_column + 2}] [expr {$west_column - 2}]
pin_row $east_pins bottom [expr {$east_strip + 1}] [expr {$core_right - 2}]
dict for {column outputs} $column_pins {
  set along [lsort -real [lmap entry $outputs {lindex $entry 0}]]
  pin_row [lmap entry [lsort -real -index 0 $outputs] {lindex $entry 1}] bottom \
    [expr {[lindex $along 0] - 4}] [expr {[lindex $along end] + 4}]
}

# ----------------------------------------------------------------------------
# Supply grid
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Rails and M5 straps, with the M8 and M9 mesh above them. M6 and M7 are
# left to the signals, so M5 reaches M8 through a via stack. M9 runs at
# half the pitch of M8, since it alone feeds the slices.
define_pdn_grid -name core -pins $supply_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 0.8   -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 0.8   -pitch 5.4  -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# A stack's pads on M6 and M7 take the size of the crossing, and a pad
# wider than 0.64 um across its layer's direction breaks M6.W.2 and
# M7.W.2. Three cut rows keep the M6 pads under the M8 straps at 0.26 um.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.114 0.114} -max_rows 3
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Line-buffer rails on M4, reached by the M5 straps
define_pdn_grid -name line_macros -macro -cells fakeram_256x128 \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid line_macros -layers {M4 M5}

# Slice supply pins on M6, reached from the M9 straps by via stacks. Three
# cut columns keep the M7 pads at 0.52 um.
define_pdn_grid -name slices -macro -cells slice -halo {0 0 0 0}
add_pdn_connect -grid slices -layers {M6 M9} -cut_pitch {0.114 0.114} -max_columns 3

pdngen
