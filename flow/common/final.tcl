# ============================================================================
# final.tcl : final database, DEF, netlist, parasitics and timing
# ============================================================================

set corners {SS FF}
source flow/common/setup.tcl
source flow/common/report.tcl

read_db $work/route.odb

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db $work/final.odb
write_def $work/final.def
write_verilog $work/final.v

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $work/final.spef

# ----------------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------------
# The SPEF is read ahead of the SDC, whose port budgets take the reference
# pin nearest the mean arrival. It is read for each corner in turn, since
# one reading for both left hold at the fast corner a few ps off.
foreach corner $corners {
  read_spef -corner $corner $work/final.spef
}
set clock_tree_built 1
read_constraints func

report_clock_skew -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1
report_stage final
