# ============================================================================
# level_skew.tcl : clock arrival at one level's port registers
# ============================================================================

source checks/timing/session.tcl

set level  $::env(LEVEL)
set corner $::env(CORNER)
set out    [output_dir]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
read_corner_libraries $corner
foreach file $::env(VIEWS) {
  need_file $file "Liberty view"
  read_liberty $file
}
read_netlists $level [list $::env(NETLIST)]
check_linked

read_parasitics $::env(SPEF)
constrain $::env(SDC)
read_parasitics $::env(SPEF)
set unannotated [check_annotation $::env(UNANNOTATED_MAX)]

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------
# Registers whose D input has a path from an input port, and registers that
# drive an output port. Clocks, resets and scan inputs are left out.
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
set inputs [lmap port [all_inputs] {
  set name [get_full_name $port]
  expr {[excluded_port $name] || $name in $clock_sources ? [continue] : $port}
}]
set outputs [all_outputs]
if {![llength $inputs] || ![llength $outputs]} {
  error "$level: no input or output ports left for port paths"
}

set registers [register_clock_pins]
set taking {}
foreach pin [get_fanout -from $inputs -flat -endpoints_only] {
  if {![get_property $pin is_port] && [get_property $pin name] eq "D" && [is_register $pin]} {
    lappend taking [clock_pin_of $pin]
  }
}
set launching {}
foreach pin [get_fanin -to $outputs -flat -startpoints_only] {
  if {![get_property $pin is_port] && [get_property $pin is_register_clock] && [is_register $pin]} {
    lappend launching $pin
  }
}
set taking    [lsort -unique $taking]
set launching [lsort -unique $launching]
if {![llength $taking] || ![llength $launching]} {
  error "$level: [llength $taking] registers take inputs and [llength $launching] drive outputs"
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------
set rows [concat \
  [arrival_rows all $registers] \
  [arrival_rows port [lsort -unique [concat $taking $launching]]] \
  [arrival_rows port_take $taking] \
  [arrival_rows port_launch $launching]]
write_rows $out/arrivals.tsv {group clock count min mean max} $rows

puts [format "summary: level %s %s %d registers, %d take inputs, %d drive outputs, %d loaded drivers unannotated" \
  $level $corner [llength $registers] [llength $taking] [llength $launching] $unannotated]
