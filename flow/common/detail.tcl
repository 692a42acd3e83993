# ============================================================================
# detail.tcl : legal placement and placed timing
# ============================================================================

source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/common/report.tcl

read_db $work/repair.odb
read_constraints func
set_flow_parasitics
set_flow_dont_use

detailed_placement
optimize_mirroring
check_placement -verbose

check_constrained
check_macros
check_supplies 0

write_db $work/detail.odb

estimate_parasitics -placement
report_stage detail
