# ============================================================================
# abstract.tcl : slice LEF and one corner's timing view
# ============================================================================

# Each corner's view is written in a session of its own. With several
# corners loaded, every view would take the slow corner's clock to output.
set corners [list $::env(CORNER)]
source flow/common/setup.tcl

# VIEW_SOURCE names the database that the views are written from, the
# signed-off eco stage of the base or a revision's, and VIEW_PREFIX goes in
# front of a revision's view names. Both revisions read the same view clock,
# because the arcs of a view do not depend on its period.
set source $::env(VIEW_SOURCE)
set prefix [expr {[info exists ::env(VIEW_PREFIX)] ? $::env(VIEW_PREFIX) : ""}]

read_db $work/$source.odb
read_sdc constraints/$level/view.sdc
set_propagated_clock [all_clocks]
read_spef $work/$source.spef

set role [dict get $corner_role $::env(CORNER)]
write_timing_model -library_name ${design_top}_$role -cell_name $design_top $work/${prefix}${design_top}_$role.lib

# Every occupied layer becomes a full obstruction, so the top routes over a
# slice on M7 alone and reaches it only at its pins.
if {$role eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $work/${prefix}$design_top.lef
}
