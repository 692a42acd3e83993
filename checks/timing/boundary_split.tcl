# ============================================================================
# boundary_split.tcl : top's part of each slice port group, flat
# ============================================================================

source checks/timing/session.tcl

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

proc read_all_parasitics {} {
  global slices
  read_parasitics $::env(TOP_SPEF)
  foreach slice $slices {
    read_parasitics $::env(SLICE_SPEF) $slice
  }
}

read_all_parasitics
constrain [concat $::env(SDC) $::env(FLAT_SDC)]
read_all_parasitics
check_annotation $::env(UNANNOTATED_MAX)

# ----------------------------------------------------------------------------
# Reference
# ----------------------------------------------------------------------------
# The top's budgets count from the mean arrival at its own core_clk
# registers, the slices' left out.
set arrivals {}
foreach pin [register_clock_pins] {
  if {[regexp {^([^/]+)/} [get_full_name $pin] -> name] && $name in $slices} {
    continue
  }
  if {[clock_of $pin] eq "core_clk"} {
    lappend arrivals [insertion $pin]
  }
}
if {![llength $arrivals]} {
  error "no top register is clocked by core_clk"
}
set mean   [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
set period [expr {[get_property [get_clocks core_clk] period]}]
puts [format "reference: core_clk period %.1f ps, top register mean %.1f ps (%d registers)" $period $mean [llength $arrivals]]

# ----------------------------------------------------------------------------
# Top's part of each group (ps)
# ----------------------------------------------------------------------------
# Inputs: latest arrival at the slice's first cells after the mean.
# Outputs: the period after the mean less the required time at the slice's
# driver and the setup uncertainty, which the required time already holds.
# The timer keeps arrivals on leaf pins alone, so the short wire inside the
# slice between its pin and these cells counts on both sides.
set groups {
  bc      input  {bc_valid bc_data*}
  rst_n   input  {rst_n}
  credit  input  {dr_credit}
  bc_cr   output {bc_credit}
  drain   output {dr_valid dr_data* dr_tag*}
}
set uncertainty $::env(SETUP_UNCERTAINTY)

proc slice_cells {slice port direction} {
  set net [get_nets -quiet $slice/[get_property $port name]]
  if {$net eq ""} {
    return {}
  }
  return [lmap pin [get_pins -quiet -of_objects $net] {
    expr {[string match $slice/* [get_full_name $pin]] && [get_property $pin direction] eq $direction ? $pin : [continue]}
  }]
}

set rows {}
foreach {group direction patterns} $groups {
  set worst ""
  set where ""
  foreach slice $slices {
    foreach port [get_pins -quiet [lmap pattern $patterns {string cat $slice/ $pattern}]] {
      foreach pin [slice_cells $slice $port $direction] {
        foreach edge {rise fall} {
          set arrival [get_property $pin arrival_max_$edge]
          set slack   [get_property $pin slack_max_$edge]
          if {$arrival eq "" || $slack eq "" || abs($arrival) > 1e20 || abs($slack) > 1e20} {
            continue
          }
          if {$direction eq "input"} {
            set part [expr {$arrival - $mean}]
          } else {
            set part [expr {$period + $mean - $uncertainty - ($arrival + $slack)}]
          }
          if {$worst eq "" || $part > $worst} {
            set worst $part
            set where [get_full_name $port]
          }
        }
      }
    }
  }
  if {$worst eq ""} {
    error "$group: no timed pin on any slice"
  }
  lappend rows [list $group $direction [format %.1f $worst] $where]
  puts [format "part: %-7s %-6s %7.1f ps at %s" $group $direction $worst $where]
}
write_rows $out/top_part.tsv {group direction top_part_ps pin} $rows
puts "summary: boundary split top parts of [llength $rows] groups at $corner"
