# ============================================================================
# utilization.tcl : cell, tap and macro area against the core
# ============================================================================

set odb   $::env(ODB)
set stage $::env(STAGE)
if {![file isfile $odb]} {
  error "no database '$odb'"
}
if {$stage ni {start final}} {
  error "stage '$stage' is neither start nor final"
}
read_db $odb
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "$odb holds no design"
}
set level [$block getName]

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# ----------------------------------------------------------------------------
# Areas by kind
# ----------------------------------------------------------------------------
set kinds     {cells taps macros fill}
set count     [dict create cells 0 taps 0 macros 0 fill 0]
set area      [dict create cells 0.0 taps 0.0 macros 0.0 fill 0.0]
set unplaced  {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type   [$master getType]
  if {[$master isBlock]} {
    set kind macros
  } elseif {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
    set kind taps
  } elseif {$type eq "CORE_SPACER"} {
    set kind fill
  } else {
    set kind cells
  }
  if {![$inst isPlaced]} {
    lappend unplaced [$inst getName]
  }
  dict incr count $kind
  dict set area $kind [expr {[dict get $area $kind] + [um [$master getWidth]] * [um [$master getHeight]]}]
}

# Cells are placed only after the floorplan.
if {$stage eq "final" && [llength $unplaced]} {
  error "[llength $unplaced] instances are not placed, such as [lindex $unplaced 0]"
}

set core [$block getCoreArea]
set die  [$block getDieArea]
set core_width  [um [$core dx]]
set core_height [um [$core dy]]
set core_area   [expr {$core_width * $core_height}]
if {$core_area <= 0} {
  error "$odb has no core area"
}
if {[dict get $count cells] == 0} {
  error "$odb holds no standard cells"
}
set logic    [expr {[dict get $area cells] + [dict get $area macros]}]
set occupied [expr {$logic + [dict get $area taps]}]

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
puts [format "%s utilization of %s (%s)" [string totitle $stage] $level $odb]
puts [format "%-38s %s" Quantity Value]
puts [format "%-38s %s cells, %.1f um2" "Standard cells" [dict get $count cells] [dict get $area cells]]
puts [format "%-38s %s cells, %.1f um2" "Taps" [dict get $count taps] [dict get $area taps]]
puts [format "%-38s %s, %.1f um2" "Macros" [dict get $count macros] [dict get $area macros]]
puts [format "%-38s %s cells, %.1f um2" "Fill and decap (not counted)" [dict get $count fill] [dict get $area fill]]
puts [format "%-38s %.2f x %.2f um (%.1f um2)" Core $core_width $core_height $core_area]
puts [format "%-38s %.2f x %.2f um" Die [um [$die dx]] [um [$die dy]]]
puts [format "%-38s %.1f%%" "Cells and macros over the core" [expr {100 * $logic / $core_area}]]
puts [format "%-38s %.1f%%" "Cells, taps and macros over the core" [expr {100 * $occupied / $core_area}]]

# ----------------------------------------------------------------------------
# Derived outline
# ----------------------------------------------------------------------------
# The slice's outline follows from its cells and macros at the starting
# utilization, in the proportion of its slot, snapped to four sites and two
# rows. A mismatch means the floorplan was not made from this netlist.
set derived ""
if {$stage eq "start"} {
  source flow/$level/setup.tcl
  if {[info exists start_utilization]} {
    set site_width 0.054
    set row_height 0.270
    set target [expr {$logic / $start_utilization}]
    set width  [expr {floor(sqrt($target / $aspect_ratio) / (4 * $site_width) + 1e-6) * 4 * $site_width}]
    set height [expr {floor($target / $width / (2 * $row_height) + 1e-6) * 2 * $row_height}]
    set same   [expr {abs($width - $core_width) < 0.001 && abs($height - $core_height) < 0.001}]
    puts [format "%-38s %.2f x %.2f um at %.0f%%, aspect %.3f" "Derived core" $width $height \
      [expr {100 * $start_utilization}] $aspect_ratio]
    puts [format "%-38s %.2f x %.2f um" "Derived die" [expr {$width + 2 * $core_margin}] [expr {$height + 2 * $core_margin}]]
    set derived [expr {$same ? ", outline as derived" : ", outline differs from the derived one"}]
  }
}

if {$stage eq "start"} {
  set headline [format "%.2f%% cells and macros" [expr {100 * $logic / $core_area}]]
} else {
  set headline [format "%.1f%% cells, taps and macros" [expr {100 * $occupied / $core_area}]]
}
puts [format "summary: utilization %s %s %s over a %.2f x %.2f um core%s" $level $stage $headline $core_width $core_height $derived]
