# ============================================================================
# write_sdc.tcl : resolved constraints of one level and mode
# ============================================================================

# The port budgets take their reference pin from the built tree, so the
# constraints are read on the routed database with its parasitics at every
# corner and written out with the pins resolved. At the top the slices are
# no sinks of that measurement, so their views do not change the result.
set corners {SS TT FF}
source flow/common/setup.tcl

read_db $work/$::env(SOURCE).odb
foreach corner $corners {
  read_spef -corner $corner $work/$::env(SOURCE).spef
}

set clock_tree_built 1
read_constraints $::env(MODE)

write_sdc -no_timestamp -digits 3 $::env(OUT)
