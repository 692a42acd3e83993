# ============================================================================
# floorplan.tcl : netlist to floorplan with macros, pins, taps and grid
# ============================================================================

source flow/common/setup.tcl
source flow/common/scan.tcl

set site_width 0.054
set row_height 0.270

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
proc snap {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

# Instances of a master, by name
proc instances_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

# Area of cells or macros in um2, taps aside
proc instance_area {kind} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[string match *WELLTAP* [$master getType]] || [string match ENDCAP* [$master getType]]} {
      continue
    }
    if {[$master isBlock] == ($kind eq "macros")} {
      set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
  }
  return $area
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# place_macro snaps the macro pins to their tracks, which can push a macro
# one track past a core edge. It is then moved back by one track, and the
# overlap that place_macro reports is with its own old place.
proc place_fixed {inst x y orientation} {
  set core [[ord::get_db_block] getCoreArea]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus PLACED
  if {[[$inst getBBox] yMax] > [$core yMax]} {
    place_macro -macro_name [$inst getName] -location [list $x [expr {$y - 0.048}]] -orientation $orientation -allow_overlap
  } elseif {[[$inst getBBox] yMin] < [$core yMin]} {
    place_macro -macro_name [$inst getName] -location [list $x [expr {$y + 0.048}]] -orientation $orientation -allow_overlap
  }
  $inst setPlacementStatus FIRM
}

# Two macros with pins on their left edge, facing across one pin channel
proc place_facing_pair {west east x y channel} {
  set width [ord::dbu_to_microns [[$west getMaster] getWidth]]
  place_fixed $west $x $y MY
  place_fixed $east [expr {$x + $width + $channel}] $y R0
}

# Port names by pattern, bus bits in order
proc ports_matching {patterns} {
  set names [lsort -dictionary [lmap bterm [[ord::get_db_block] getBTerms] {$bterm getName}]]
  set found {}
  foreach pattern $patterns {
    foreach name $names {
      if {[string match $pattern $name] && $name ni $found} {
        lappend found $name
      }
    }
  }
  return $found
}

# Pins spread evenly along one die edge between first and last (um), each
# on a track of its layer
proc pin_row {patterns edge first last} {
  set names [ports_matching $patterns]
  if {![llength $names]} {
    error "floorplan: no port matches $patterns"
  }
  set die [[ord::get_db_block] getDieArea]
  if {$edge in {bottom top}} {
    set layer M5
    set size  {0.024 0.2}
  } else {
    set layer M4
    set size  {0.2 0.024}
  }
  set track  0.048
  set offset 0.012
  set step   [expr {double($last - $first) / [llength $names]}]
  if {$step < 2 * $track} {
    error "floorplan: [llength $names] pins do not fit between $first and $last um"
  }

  set index 0
  foreach name $names {
    set along [expr {$first + (0.5 + $index) * $step}]
    set along [expr {round(($along - $offset) / $track) * $track + $offset}]
    switch $edge {
      bottom { set location [list $along [ord::dbu_to_microns [$die yMin]]] }
      top    { set location [list $along [ord::dbu_to_microns [$die yMax]]] }
      left   { set location [list [ord::dbu_to_microns [$die xMin]] $along] }
      right  { set location [list [ord::dbu_to_microns [$die xMax]] $along] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
read_verilog $work/synth.v
link_design $design_top
replace_scan_flops $scan_enable

# ----------------------------------------------------------------------------
# Block floorplan
# ----------------------------------------------------------------------------
source flow/$level/floorplan.tcl

# ----------------------------------------------------------------------------
# Checks and database
# ----------------------------------------------------------------------------
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

set core [[ord::get_db_block] getCoreArea]
set core_um2 [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts [format "floorplan: core %.3f x %.3f um, start utilization %.1f%%" \
  [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]] \
  [expr {100 * ([instance_area cells] + [instance_area macros]) / $core_um2}]]

write_db $work/floorplan.odb
