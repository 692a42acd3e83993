# ============================================================================
# flat_timing.tcl : both levels flat in sta, one mode and corner
# ============================================================================

source checks/timing/session.tcl

set mode   $::env(MODE)
set corner $::env(CORNER)
set out    [output_dir]

foreach name {TOP_SPEF SLICE_SPEF} {
  need_file $::env($name) "SPEF ($name)"
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
read_corner_libraries $corner
read_netlists salerno_vse [list $::env(SLICE_NETLIST) $::env(TOP_NETLIST)]
check_linked

set slices [lsort [lmap inst [get_cells *] {
  expr {[[$inst cell] name] eq "slice" ? [get_full_name $inst] : [continue]}
}]]
if {![llength $slices]} {
  error "no instance of slice in salerno_vse"
}
foreach slice $slices {
  if {[[[get_cells $slice] cell] is_leaf]} {
    error "$slice is a leaf cell, not the slice netlist: a slice Liberty view was read"
  }
}
puts "slices: [join $slices { }]"

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------
proc read_all_parasitics {} {
  global slices
  read_parasitics $::env(TOP_SPEF)
  foreach slice $slices {
    read_parasitics $::env(SLICE_SPEF) $slice
  }
}

# Once the SDC has asked for arrivals, the timer keeps each net's reduced
# model, so the SDC's port loads count only when the SPEF is read again. A
# file read alone replaces the nets that cross the slice edges with its own
# part of them, so all are read again.
read_all_parasitics
constrain [concat $::env(SDC) $::env(FLAT_SDC)]
read_all_parasitics
set unannotated [check_annotation $::env(UNANNOTATED_MAX)]

# ----------------------------------------------------------------------------
# Worst slack and total negative slack (ps)
# ----------------------------------------------------------------------------
set unclocked {}
foreach pin [register_clock_pins] {
  if {[clock_of $pin] eq ""} {
    lappend unclocked [get_full_name $pin]
  }
}
if {[llength $unclocked]} {
  error "[llength $unclocked] registers have no clock, such as [lindex $unclocked 0]"
}

set figures [list \
  [list setup_wns [format %.1f [worst_slack -max]]] \
  [list setup_tns [format %.1f [total_negative_slack -max]]] \
  [list hold_wns  [format %.1f [worst_slack -min]]] \
  [list hold_tns  [format %.1f [total_negative_slack -min]]] \
  [list unannotated $unannotated]]
report_checks -path_delay max -fields {slew cap fanout} -digits 1 > $out/worst_setup.rpt
report_checks -path_delay min -fields {slew cap fanout} -digits 1 > $out/worst_hold.rpt

# ----------------------------------------------------------------------------
# Paths across slice boundaries
# ----------------------------------------------------------------------------
# Top registers into slice registers, and slice registers back into the top
proc owner {pin} {
  global slices
  if {[regexp {^([^/]+)/} [get_full_name $pin] -> name] && $name in $slices} {
    return $name
  }
  return top
}

set top_clocks {}
set slice_clocks {}
foreach pin [register_clock_pins] {
  if {[owner $pin] eq "top"} {
    lappend top_clocks $pin
  } else {
    lappend slice_clocks $pin
  }
}
set slice_inputs  {}
set slice_outputs {}
foreach slice $slices {
  foreach pin [get_pins $slice/*] {
    switch [get_property $pin direction] {
      input  { lappend slice_inputs $pin }
      output { lappend slice_outputs $pin }
    }
  }
}

set top_registers   [lmap pin $top_clocks {$pin instance}]
set slice_registers [lmap pin $slice_clocks {$pin instance}]
set directions [list \
  into [list -from $top_clocks -through $slice_inputs -to $slice_registers] \
  from [list -from $slice_clocks -through $slice_outputs -to $top_registers]]

set crossings {}
foreach {direction limits} $directions {
  foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths {*}$limits -path_delay $delay -sort_by_slack \
      -group_path_count $::env(PATHS) -endpoint_path_count 1]
    if {![llength $ends]} {
      error "no $check path $direction a slice between registers"
    }
    foreach end $ends {
      lappend crossings [list $direction $check [format %.1f [get_property $end slack]] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
    report_checks {*}$limits -path_delay $delay -sort_by_slack -group_path_count $::env(PATHS) \
      -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 >> $out/crossing_${check}_$direction.rpt
  }
}

write_rows $out/crossings.tsv {direction check slack startpoint endpoint} $crossings

# ----------------------------------------------------------------------------
# Register arrivals at the slice boundaries
# ----------------------------------------------------------------------------
# Launch and capture registers of the slice ports on both sides, for the
# skew that each level's own port budgets can't see.
if {$::env(ARRIVALS)} {
  set rows [arrival_rows all $top_clocks]
  foreach slice $slices {
    set inputs  {}
    set outputs {}
    foreach pin [get_pins $slice/*] {
      if {[excluded_port [get_property $pin name]]} {
        continue
      }
      switch [get_property $pin direction] {
        input  { lappend inputs $pin }
        output { lappend outputs $pin }
      }
    }
    set own [lmap pin $slice_clocks {
      expr {[string match $slice/* [get_full_name $pin]] ? $pin : [continue]}
    }]
    set groups [dict create \
      top_launch   [get_fanin -to $inputs -flat -startpoints_only] \
      slice_take   [get_fanout -from $inputs -flat -endpoints_only] \
      slice_launch [get_fanin -to $outputs -flat -startpoints_only] \
      top_take     [get_fanout -from $outputs -flat -endpoints_only]]
    lappend rows {*}[arrival_rows $slice/all $own]
    dict for {group pins} $groups {
      set side [expr {[string match slice_* $group] ? $slice : "top"}]
      set clocks {}
      foreach pin $pins {
        if {[get_property $pin is_port]} {
          continue
        }
        if {![get_property $pin is_register_clock]} {
          if {[get_property $pin lib_pin_name] ne "D"} {
            continue
          }
          set pin [clock_pin_of $pin]
        }
        if {$pin ne "" && [owner $pin] eq $side && [is_register $pin]} {
          lappend clocks $pin
        }
      }
      set clocks [lsort -unique $clocks]
      if {![llength $clocks]} {
        error "$slice: no $group registers on its ports"
      }
      lappend rows {*}[arrival_rows $slice/$group $clocks]
    }
  }
  write_rows $out/arrivals.tsv {group clock count min mean max} $rows
}

# The figures come last, since make takes them as the session's result.
write_rows $out/figures.tsv {figure value} $figures

puts [format "summary: flat %s %s setup %s ps (tns %s) hold %s ps (tns %s), %d slices, %d loaded drivers unannotated" \
  $mode $corner {*}[lmap row [lrange $figures 0 3] {lindex $row 1}] [llength $slices] $unannotated]
