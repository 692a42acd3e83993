# ============================================================================
# checks.tcl : flow checks that stop a stage
# ============================================================================

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# check_setup also lists endpoints that only a path delay bounds, such as
# the first stage of a reset synchronizer. Those with a timed path are kept.
proc check_constrained {} {
  tee -variable found -quiet [list check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks]
  set untimed {}
  set other {}
  set section ""
  foreach line [split $found \n] {
    if {[regexp {^Warning: There (?:is|are) \d+ unconstrained endpoints?} $line]} {
      set section endpoints
    } elseif {[regexp {^\S} $line]} {
      set section other
      lappend other $line
    } elseif {$section eq "endpoints" && [string trim $line] ne "" && [llength $untimed] < 20} {
      set name [string trim $line]
      set object [get_pins -quiet $name]
      if {![llength $object]} {
        set object [get_ports -quiet $name]
      }
      tee -variable path -quiet [list report_checks -to $object -format end]
      if {![regexp {\((MET|VIOLATED)\)} $path]} {
        lappend untimed $name
      }
    } elseif {$section eq "other" && [string trim $line] ne ""} {
      lappend other $line
    }
  }
  if {[llength $untimed] || [llength $other]} {
    error "timing: the design is not fully constrained\n[join [concat [lrange $other 0 10] $untimed] \n]"
  }
  puts "check: every endpoint is constrained"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Each macro and hard block is fixed inside the core, on the manufacturing
# grid, and overlaps no other.
proc check_macros {} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set grid  [[[ord::get_db] getTech] getManufacturingGrid]
  set faults {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name $box
  }
  if {[llength $faults]} {
    error "macros: [join $faults {; }]"
  }
  puts "check: [expr {[llength $boxes] / 2}] macros are legal"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
# Every supply pin is on its net, and each net is one piece with its pins.
proc check_supplies {floorplanning} {
  set faults {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $wanted} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $faults]} {
    error "supplies: [llength $faults] pins are off their net, [lrange $faults 0 9]"
  }
  foreach net {VDD VSS} {
    if {$floorplanning} {
      check_power_grid -net $net -floorplanning
    } else {
      check_power_grid -net $net
    }
  }
  puts "check: every supply pin is connected"
}

# ----------------------------------------------------------------------------
# Threshold mix
# ----------------------------------------------------------------------------
# Standard cells by flavour, taps and fill aside
proc flavour_counts {} {
  set counts [dict create L 0 R 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [string match FILL* [$master getName]]} {
      continue
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
      dict incr counts $flavour
    }
  }
  return $counts
}
