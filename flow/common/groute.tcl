# ============================================================================
# groute.tcl : global route for congestion and routed timing
# ============================================================================

source flow/common/setup.tcl
source flow/common/report.tcl

read_db $work/detail.odb
read_constraints func
set_flow_parasitics

set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer 0.25

tee -variable route_log [list global_route -congestion_iterations 50 -allow_congestion -verbose \
  -congestion_report_file $work/reports/groute_congestion.rpt]

write_db $work/groute.odb

estimate_parasitics -global_routing
report_stage groute $route_log
