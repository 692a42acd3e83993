# ============================================================================
# gplace.tcl : global placement and scan stitching
# ============================================================================

source flow/common/setup.tcl
source flow/common/scan.tcl
source flow/common/checks.tcl

read_db $work/floorplan.odb
read_constraints func
set_flow_parasitics
set_flow_dont_use

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -routability_driven \
  -density $place_density -pad_left 1 -pad_right 1

# The timing-driven placer keeps some of its buffers, which need supplies.
global_connect

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
stitch_scan_chains $scan_chains $scan_not_last

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_constrained
check_macros
check_supplies 1

write_db $work/gplace.odb
