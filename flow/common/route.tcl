# ============================================================================
# route.tcl : filler cells, detailed route and antenna check
# ============================================================================

source flow/common/setup.tcl
source flow/common/checks.tcl

read_db $work/groute.odb

# ----------------------------------------------------------------------------
# Filler cells
# ----------------------------------------------------------------------------
# Every row is filled ahead of the router, so that the decaps' M1 is routed
# around and not placed against finished wires. Each gap takes filler of its
# neighbours' threshold implant, so every flavour is offered.
set fillers {}
foreach flavour {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers
global_connect
check_placement -verbose
check_supplies 0

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
detailed_route \
  -output_drc           $work/reports/route_drc.rpt \
  -droute_end_iter      64 \
  -verbose              1

# ASAP7 has no antenna rules, so this must find nothing.
check_antennas -report_file $work/reports/antenna.rpt

write_db $work/route.odb
