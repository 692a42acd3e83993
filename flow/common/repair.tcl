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
