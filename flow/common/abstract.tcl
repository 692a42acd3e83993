# ============================================================================
# abstract.tcl : slice LEF and one corner's timing view
# ============================================================================

# Each corner's view is written in a session of its own. With several
# corners loaded, every view would take the slow corner's clock to output.
set corners [list $::env(CORNER)]
source flow/common/setup.tcl

read_db $work/final.odb
read_sdc constraints/$level/view.sdc
set_propagated_clock [all_clocks]
read_spef $work/final.spef

set role [dict get $corner_role $::env(CORNER)]
write_timing_model -library_name ${design_top}_$role -cell_name $design_top $work/${design_top}_$role.lib

# Every occupied layer becomes a full obstruction, so the top routes over a
# slice on M7 alone and reaches it only at its pins.
if {$role eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $work/$design_top.lef
}
