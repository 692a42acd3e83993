# ============================================================================
# eco_timing.tcl : routed slack at both revisions, per mode and corner
# ============================================================================

set corners {SS FF}
source flow/common/setup.tcl
source flow/common/report.tcl

set odb        $::env(ODB)
set parasitics $::env(PARASITICS)
if {![file isfile $odb]} {
  error "eco_timing: no database $odb"
}
read_db $odb

# A folder holds one SPEF a corner, as sign-off writes them, and a single
# file from the flow's own extraction serves both corners.
foreach corner $corners {
  set spef [expr {[file isdirectory $parasitics] ? "$parasitics/$corner.spef" : $parasitics}]
  if {![file isfile $spef]} {
    error "eco_timing: no parasitics $spef"
  }
  read_spef -corner $corner $spef
}
set clock_tree_built 1

# ----------------------------------------------------------------------------
# Mode shift
# ----------------------------------------------------------------------------
# Shift is read first, since the func SDC's false path to the scan inputs
# would stay in force after it.
read_constraints shift
foreach corner $corners {
  puts [format "timing: mode shift corner %s hold %.1f ps" $corner [worst_slack -min -corner $corner]]
}

# ----------------------------------------------------------------------------
# Mode func at each revision
# ----------------------------------------------------------------------------
dict for {revision periods} $revisions {
  dict for {name value} $periods {
    set ::$name $value
  }
  read_constraints func
  puts [format "timing: mode func revision %s period %.1f ps wns %.1f ps tns %.1f ps hold SS %.1f ps hold FF %.1f ps" \
    $revision [dict get $periods core_period] [worst_slack -max -corner SS] [total_negative_slack -max -corner SS] \
    [worst_slack -min -corner SS] [worst_slack -min -corner FF]]
}
