# ============================================================================
# cts.tcl : clock tree, post-tree timing repair and legal placement
# ============================================================================

set corners {SS FF}
source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/common/report.tcl

read_db $work/detail.odb
read_constraints func
set_flow_parasitics
set_flow_dont_use

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------
# Clock pins of kit macros on the named clock's net, taken off it.
proc detach_macro_clocks {clock_port} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $clock_port] getNet]
  set detached {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] && [string match fake* [$master getName]]} {
      lappend detached $iterm
      $iterm disconnect
    }
  }
  return $detached
}

# Each pin joins the clock net of the flop nearest to it.
proc attach_macro_clocks {pins} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend flops [list $x $y [[$inst findITerm CLK] getNet]]
    }
  }
  foreach pin $pins {
    lassign [$pin getAvgXY] found x y
    set best ""
    set distance inf
    foreach flop $flops {
      lassign $flop flop_x flop_y net
      set here [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
      if {$here < $distance} {
        set distance $here
        set best $net
      }
    }
    $pin connect $best
  }
}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
source flow/$level/clock.tcl

# Port budgets count from the mean arrival of the built tree, so the SDC is
# read again once the clocks are propagated.
set clock_tree_built 1
set_propagated_clock [all_clocks]
read_constraints func
estimate_parasitics -placement

repair_timing -setup -hold -setup_margin $setup_margin_ps -hold_margin 10.0 \
  -max_utilization [expr {100 * $max_utilization}]
detailed_placement
global_connect

check_constrained
check_supplies 0

write_db $work/cts.odb
report_stage cts
