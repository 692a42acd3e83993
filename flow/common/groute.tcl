# ============================================================================
# groute.tcl : global route, routed timing repair and congestion
# ============================================================================

set corners {SS FF}
source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/common/report.tcl

read_db $work/cts.odb
set_flow_parasitics
set_flow_dont_use

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer 0.25

tee -variable route_log [list global_route -congestion_iterations 50 -allow_congestion -verbose \
  -congestion_report_file $work/reports/groute_congestion.rpt]

# ----------------------------------------------------------------------------
# Routed repair
# ----------------------------------------------------------------------------
# The wires of the global route replace the placement estimate, and they are
# in place before each SDC is read, whose port budgets take the reference
# pin nearest the mean arrival. Mode shift comes first, as at the clock
# tree, since the func SDC's false path to the scan inputs would stay in
# force after it. Repair works on the routes incrementally and only where
# the routed estimate misses its margin, since each pass on the whole block
# takes about 20 minutes.
# A level's route.tcl may set its own hold and slew margins.
set clock_tree_built   1
set hold_margin_ps     5.0
set slew_margin_pct    0
if {[file exists flow/$level/route.tcl]} {
  source flow/$level/route.tcl
}

estimate_parasitics -global_routing
read_constraints shift
estimate_parasitics -global_routing
report_worst_slack -min -digits 1

global_route -start_incremental
if {[worst_slack -min] < $hold_margin_ps} {
  repair_timing -hold -hold_margin $hold_margin_ps \
    -max_utilization [expr {100 * $max_utilization}]
}

read_constraints func
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

repair_design -slew_margin $slew_margin_pct -max_utilization [expr {100 * $max_utilization}]
if {[worst_slack -max] < 0} {
  repair_timing -setup -max_utilization [expr {100 * $max_utilization}]
}
if {[worst_slack -min] < $hold_margin_ps} {
  repair_timing -hold -hold_margin $hold_margin_ps \
    -max_utilization [expr {100 * $max_utilization}]
}
detailed_placement
global_route -end_incremental -congestion_report_file $work/reports/groute_congestion_repair.rpt
global_connect

check_placement -verbose
check_supplies 0

write_db $work/groute.odb

estimate_parasitics -global_routing
report_stage groute $route_log
