# ============================================================================
# touched.tcl : cells an ECO changed, macros and clock tree
# ============================================================================

set clock_nets $::env(CLOCK_NETS)
set limit_pct  $::env(LIMIT_PCT)
set report     $::env(REPORT)

proc open_block {file} {
  if {![file isfile $file] || ![file readable $file]} {
    error "no database '$file'"
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $file} message]} {
    error "database '$file' is unreadable: $message"
  }
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    error "database '$file' holds no design"
  }
  return [$chip getBlock]
}

# ----------------------------------------------------------------------------
# State of one database
# ----------------------------------------------------------------------------
# Fill is left out. A clock-tree cell drives a clock net, or has all its
# signal pins on clock nets (the tree's dummy loads).
proc block_state {block} {
  set cells  [dict create]
  set clock  [dict create]
  set macros {}
  set tree   {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
      continue
    }
    set pins {}
    set on_clock 0
    set signal 0
    set drives_clock 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      lappend pins [[$iterm getMTerm] getName] [$net getName]
      incr signal
      if {[$net getSigType] eq "CLOCK"} {
        incr on_clock
        if {[$iterm isOutputSignal]} {
          set drives_clock 1
        }
      }
    }
    set name [$inst getName]
    dict set cells $name [list [$master getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus] $pins]
    if {[$master isBlock]} {
      lappend macros $name
    } elseif {$drives_clock || ($signal && $on_clock == $signal)} {
      lappend tree $name
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      lappend terms "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend terms [$bterm getName]
    }
    set wire {}
    set route [$net getWire]
    if {$route ne "NULL"} {
      for {set index 0} {$index < [$route length]} {incr index} {
        lappend wire [$route getOpcode $index] [$route getData $index]
      }
    }
    dict set clock [$net getName] [list [lsort $terms] $wire]
  }
  return [list $cells $clock $macros $tree]
}

set before_block [open_block $::env(BEFORE)]
set after_block  [open_block $::env(AFTER)]
lassign [block_state $before_block] before before_clock macros tree
lassign [block_state $after_block]  after  after_clock
if {![dict size $before] || ![dict size $before_clock]} {
  error "the starting database has no cells or no clock nets to compare"
}

# ----------------------------------------------------------------------------
# Changes by kind
# ----------------------------------------------------------------------------
proc footprint {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} base
  return $base
}

set kinds {added removed resized swapped moved reconnected}
set changes [dict create]
foreach kind $kinds {
  dict set changes $kind {}
}
dict for {name state} $after {
  if {![dict exists $before $name]} {
    dict lappend changes added $name
    continue
  }
  lassign $state master location orient status pins
  lassign [dict get $before $name] old_master old_location old_orient old_status old_pins
  if {$master ne $old_master} {
    dict lappend changes [expr {[footprint $master] eq [footprint $old_master] ? "swapped" : "resized"}] $name
  }
  if {$location ne $old_location || $orient ne $old_orient} {
    dict lappend changes moved $name
  }
  if {$pins ne $old_pins} {
    dict lappend changes reconnected $name
  }
}
dict for {name state} $before {
  if {![dict exists $after $name]} {
    dict lappend changes removed $name
  }
}

set touched [dict create]
dict for {kind names} $changes {
  foreach name $names {
    dict set touched $name 1
  }
}
set share [expr {100.0 * [dict size $touched] / [dict size $before]}]

# ----------------------------------------------------------------------------
# Macros and clock tree
# ----------------------------------------------------------------------------
# The named leaf nets may change, and with them their drivers and the wires
# of the nets that feed those drivers. Nothing else in the tree may change.
# The database keeps the brackets of a name escaped.
set allowed_cells {}
set allowed_nets  {}
foreach name $clock_nets {
  set name [string map {[ \\[ ] \\]} $name]
  lappend allowed_nets $name
  if {![dict exists $before_clock $name]} {
    error "named leaf net '$name' is no clock net of the starting database"
  }
  set net [$before_block findNet $name]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      lappend allowed_cells [$driver getName]
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend allowed_nets [[$input getNet] getName]
        }
      }
    }
  }
}

# The detailed router rips up wires beside the nets that it reroutes, clock
# wires among them, and no router setting holds them. A clock net that kept
# its cells, places and sinks but lost its wires is listed, not refused, as
# in sign-off's frozen clock tree, whose timing is judged on the new wires.
set faults   {}
set rerouted {}
# A delay buffer in front of a macro input moves that pin to the buffer's
# net, which counts as a reconnection. The macro's master, place and clock
# must stay as they were.
proc clock_pins {pins clock_nets} {
  set kept {}
  foreach {pin net} $pins {
    if {[dict exists $clock_nets $net]} {
      lappend kept $pin $net
    }
  }
  return $kept
}
foreach name $macros {
  if {![dict exists $after $name]} {
    lappend faults "macro $name removed"
    continue
  }
  lassign [dict get $before $name] master location orient status pins
  lassign [dict get $after $name] new_master new_location new_orient new_status new_pins
  if {[list $master $location $orient $status] ne [list $new_master $new_location $new_orient $new_status]} {
    lappend faults "macro $name changed"
  } elseif {[clock_pins $pins $before_clock] ne [clock_pins $new_pins $after_clock]} {
    lappend faults "macro $name clock reconnected"
  }
}
foreach name $tree {
  if {$name in $allowed_cells} {
    continue
  }
  if {![dict exists $after $name]} {
    lappend faults "clock cell $name removed"
  } elseif {[dict get $after $name] ne [dict get $before $name]} {
    lappend faults "clock cell $name changed"
  }
}
dict for {name state} $before_clock {
  if {![dict exists $after_clock $name]} {
    lappend faults "clock net $name removed"
    continue
  }
  lassign $state terms wire
  lassign [dict get $after_clock $name] new_terms new_wire
  if {$terms ne $new_terms} {
    lappend faults "clock net $name reconnected"
  } elseif {$wire ne $new_wire && $name ni $allowed_nets} {
    lappend rerouted $name
  }
}
dict for {name state} $after_clock {
  if {![dict exists $before_clock $name]} {
    lappend faults "clock net $name added"
  }
}
if {$share > $limit_pct} {
  lappend faults [format "%.2f%% of the cells touched, over %.2f%%" $share $limit_pct]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set out [open $report w]
puts $out [format "Cells touched by the ECO, %s against %s" $::env(AFTER) $::env(BEFORE)]
puts $out ""
puts $out [format "%-12s %8s" Kind Cells]
foreach kind $kinds {
  puts $out [format "%-12s %8d" $kind [llength [dict get $changes $kind]]]
}
puts $out [format "%-12s %8d of %d cells (%.3f%%), fill aside" touched [dict size $touched] [dict size $before] $share]
puts $out [format "%-12s %8d compared" macros [llength $macros]]
puts $out [format "%-12s %8d cells and %d nets compared, %d leaf nets named" "clock tree" [llength $tree] [dict size $before_clock] [llength $clock_nets]]
puts $out [format "%-12s %8d clock nets with their sinks kept" rerouted [llength $rerouted]]
puts $out [format "%-12s %8d" faults [llength $faults]]
puts $out ""
foreach kind $kinds {
  foreach name [dict get $changes $kind] {
    puts $out "$kind $name"
  }
}
foreach name $rerouted {
  puts $out "rerouted clock net $name"
}
foreach fault $faults {
  puts $out "FAIL $fault"
}
close $out

foreach fault [lrange $faults 0 19] {
  puts "FAIL $fault"
}
puts [format "summary: touched %s %d of %d cells (%.3f%%) added %d removed %d resized %d swapped %d moved %d reconnected %d clock nets rerouted %d faults %d" \
  [$after_block getName] [dict size $touched] [dict size $before] $share \
  {*}[lmap kind $kinds {llength [dict get $changes $kind]}] [llength $rerouted] [llength $faults]]
if {[llength $faults]} {
  error "[llength $faults] faults: macros or clock tree changed, or too many cells touched"
}
