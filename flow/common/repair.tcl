# ============================================================================
# repair.tcl : electrical and setup repair on the global placement
# ============================================================================

source flow/common/setup.tcl

read_db $work/gplace.odb
read_constraints func
set_flow_parasitics
set_flow_dont_use

# Fences guide global placement only. Repair buffers join no group, so an
# exclusive fence would push those on its own nets out of it.
foreach region [[ord::get_db_block] getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# ----------------------------------------------------------------------------
# Ties and ports
# ----------------------------------------------------------------------------
# Synthesis maps every constant to one tie cell each way, which left one
# tie driving 16 flops across the slice at a 3.3 ns slew. Each load now gets
# a tie cell beside it.
repair_tie_fanout -separation 1.0 [join $tie_low /]
repair_tie_fanout -separation 1.0 [join $tie_high /]

# Every switching port must meet a buffer. Synthesis buffers only ports
# joined straight to other ports, and a scan chain's last flop drives its
# port directly, so each port whose net has no lone buffer gets one.
set port_buffer_cell [lindex $port_buffer 0]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getName] in $clock_ports || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set iterms [$net getITerms]
  if {![llength $iterms]} {
    continue
  }
  if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    continue
  }
  insert_buffer -buffer_cell $port_buffer_cell -net [$net getName] \
    -buffer_name port_buffer_[incr port_buffers]
}
puts "repair: [expr {[info exists port_buffers] ? $port_buffers : 0}] port buffers inserted"

# The SDC holds the scan enable by case analysis, and repair then leaves its
# net unbuffered, with every flop on one driver. It is freed for this stage.
unset_case_analysis [get_ports $scan_enable]

estimate_parasitics -placement
report_worst_slack -max
report_tns

repair_design -max_utilization [expr {100 * $max_utilization}]

# Setup is repaired with margin, so that the frozen netlist carries most of
# what the ECO period needs.
repair_timing -setup -setup_margin $setup_margin_ps -max_utilization [expr {100 * $max_utilization}]

global_connect
report_worst_slack -max
report_tns
write_db $work/repair.odb
