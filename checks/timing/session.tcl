# ============================================================================
# session.tcl : loading, constraints and register arrivals in sta
# ============================================================================

source checks/timing/libraries.tcl

# Cells with a layout and no timing view
set physical_only {TAPCELL* FILLER* DECAP*}

proc need_file {path what} {
  if {$path eq "" || ![file isfile $path] || [file size $path] == 0} {
    error "no $what: '$path' is missing or empty"
  }
}

proc output_dir {} {
  file mkdir $::env(OUT)
  return $::env(OUT)
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
proc read_netlists {top files} {
  foreach file $files {
    need_file $file "netlist"
    read_verilog $file
  }
  if {![link_design $top]} {
    error "$top does not link"
  }
}

# Every leaf cell but taps, fill and decap needs a timing view. The linker
# only warns and leaves a black box in its place.
proc check_linked {} {
  global physical_only
  set missing {}
  set iterator [sta::leaf_instance_iterator]
  while {[$iterator has_next]} {
    set inst [$iterator next]
    if {[$inst liberty_cell] ne "NULL"} {
      continue
    }
    set cell [[$inst cell] name]
    set physical 0
    foreach pattern $physical_only {
      if {[string match $pattern $cell]} {
        set physical 1
      }
    }
    if {!$physical} {
      dict lappend missing $cell [get_full_name $inst]
    }
  }
  $iterator finish
  if {[dict size $missing]} {
    set lines [lmap cell [dict keys $missing] {
      format "%s (%d, such as %s)" $cell [llength [dict get $missing $cell]] [lindex [dict get $missing $cell] 0]
    }]
    error "unlinked instances, no Liberty or module: [join $lines {; }]"
  }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# A flat layout with slashes in its names gets another divider in its SPEF,
# and sign-off reads it with that divider set. Under -path the reader would
# join the path with it, so such a slice SPEF is refused.
proc read_parasitics {file {path ""}} {
  need_file $file "SPEF"
  set channel [open $file]
  set divider ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S+)} $line -> divider] || [string match {\*D_NET*} $line]} {
      break
    }
  }
  close $channel
  if {$divider eq ""} {
    error "$file: no *DIVIDER line"
  }
  if {$path eq ""} {
    sta::set_path_divider $divider
    read_spef $file
    sta::set_path_divider /
  } elseif {$divider eq "/"} {
    read_spef -path $path $file
  } else {
    error "$file: divider '$divider' can't be read under -path $path"
  }
}

# Drivers with loads whose net the SPEF files leave out, in whole or in
# part. Unloaded drivers, such as unused macro outputs, don't count.
proc check_annotation {limit} {
  sta::with_output_to_variable report {report_parasitic_annotation -report_unannotated}
  set counts {}
  set drivers {}
  set driver ""
  foreach line [split $report \n] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
      dict set counts $kind $count
    } elseif {[regexp {^ (\S.*)$} $line -> name]} {
      set driver [string trim $name]
      set pin [sta::find_pin $driver]
      if {$pin eq "NULL"} {
        error "annotation report: no pin $driver"
      }
      set net [expr {[get_property $pin is_port] ? [[$pin term] net] : [$pin net]}]
      if {$net ne "NULL" && [llength [sta::net_load_pins $net]]} {
        lappend drivers $driver
      }
    } elseif {[regexp {^  \S} $line] && $driver ne ""} {
      if {[lindex $drivers end] ne $driver} {
        lappend drivers $driver
      }
    } elseif {[string trim $line] ne ""} {
      error "annotation report: unparsed line '$line'"
    }
  }
  if {[dict size $counts] != 2} {
    error "annotation report: no driver counts in\n$report"
  }
  set drivers [lsort -unique $drivers]
  puts [format "annotation: %d unannotated and %d partly annotated drivers, %d of them loaded, %d allowed" \
    [dict get $counts unannotated] [dict get $counts "partially unannotated"] [llength $drivers] $limit]
  if {[llength $drivers] > $limit} {
    error "[llength $drivers] loaded drivers lack parasitics, such as [join [lrange $drivers 0 4] {, }]"
  }
  return [llength $drivers]
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# As in sign-off: the tree counts as built, clocks are propagated, derates
# act on chip variation, and asynchronous and gating checks are timed. The
# SDC is read from the project's root.
proc constrain {files} {
  set ::clock_tree_built 1
  set_operating_conditions -analysis_type on_chip_variation
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1
  foreach file $files {
    need_file $file "SDC"
    uplevel #0 [list source $file]
  }
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  if {[array exists ::clock_arrival::chosen]} {
    foreach key [lsort [array names ::clock_arrival::chosen]] {
      lassign [split $key ,] clock pin
      puts "reference: $clock at $pin"
    }
  }
}

# ----------------------------------------------------------------------------
# Register arrivals
# ----------------------------------------------------------------------------
# Standard-cell flops and latches, without clock gates and macros
proc is_register {pin} {
  set cell [[[$pin instance] liberty_cell] name]
  return [expr {[string match *_ASAP7_75t_* $cell] && ![string match ICG* $cell]}]
}

proc register_clock_pins {} {
  return [lmap pin [all_registers -clock_pins] {
    expr {[is_register $pin] ? $pin : [continue]}
  }]
}

proc clock_pin_of {data_pin} {
  set inst [$data_pin instance]
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  return ""
}

# Insertion delay of the rising edge at a clock pin, midway between early
# and late, in ps; empty for a pin that no clock reaches.
proc insertion {pin} {
  set late  [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq "" || abs($late) > 1e20 || abs($early) > 1e20} {
    return ""
  }
  return [expr {($late + $early) / 2.0}]
}

proc clock_of {pin} {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    return ""
  }
  return [get_name [lindex $clocks 0]]
}

# One row a clock: group, clock, count, min, mean, max (ps)
proc arrival_rows {group pins} {
  set times {}
  foreach pin $pins {
    set clock [clock_of $pin]
    set time [insertion $pin]
    if {$clock eq "" || $time eq ""} {
      error "$group: no single clock reaches [get_full_name $pin]"
    }
    dict lappend times $clock $time
  }
  set rows {}
  foreach clock [lsort [dict keys $times]] {
    set values [dict get $times $clock]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    lappend rows [list $group $clock [llength $values] \
      [format %.1f [tcl::mathfunc::min {*}$values]] [format %.1f $mean] [format %.1f [tcl::mathfunc::max {*}$values]]]
  }
  return $rows
}

proc write_rows {file header rows} {
  set channel [open $file w]
  puts $channel [join $header \t]
  foreach row $rows {
    puts $channel [join $row \t]
  }
  close $channel
}

# Port names that take no part in port paths
proc excluded_port {name} {
  foreach pattern $::env(SKEW_EXCLUDE) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
