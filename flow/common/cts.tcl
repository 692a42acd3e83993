# ============================================================================
# cts.tcl : clock tree, post-tree timing repair and legal placement
# ============================================================================

set corners {SS FF}
source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/common/report.tcl

# Mode shift is read first, because the func SDC's false path to the scan
# inputs would stay in force after it and hide the chains' hold.
read_db $work/detail.odb
read_constraints shift
set_flow_parasitics
set_flow_dont_use

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------
# Clock pins of blocks whose master matches the pattern, on the named
# clock's net, taken off it.
proc detach_macro_clocks {clock_port pattern} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $clock_port] getNet]
  set detached {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] && [string match $pattern [$master getName]]} {
      lappend detached $iterm
      $iterm disconnect
    }
  }
  return $detached
}

# Each macro gets a clock buffer of its own beside its clock pins, driven
# from the output of the nearest tree buffer whose name matches the pattern.
# On a leaf net the wire to the macro edge made the macro 170 ps later than
# the flops, which cost its read paths setup and its inputs hold.
proc attach_macro_clocks {pins pattern} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $::macro_clock_buffer]

  set drivers {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lassign [$inst getLocation] x y
      lappend drivers [list $x $y [[$inst findITerm Y] getNet]]
    }
  }
  if {![llength $drivers]} {
    error "cts: no clock buffer matches $pattern"
  }

  set by_macro [dict create]
  foreach pin $pins {
    dict lappend by_macro [[$pin getInst] getName] $pin
  }

  set index 0
  dict for {name macro_pins} $by_macro {
    lassign [[lindex $macro_pins 0] getAvgXY] found x y
    set box [[[lindex $macro_pins 0] getInst] getBBox]
    if {abs($x - [$box xMin]) < abs($x - [$box xMax])} {
      set x [expr {[$box xMin] - 2 * [$master getWidth]}]
    } else {
      set x [expr {[$box xMax] + [$master getWidth]}]
    }

    set best ""
    set distance inf
    foreach driver $drivers {
      lassign $driver driver_x driver_y net
      set here [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$here < $distance} {
        set distance $here
        set best $net
      }
    }

    set buffer [odb::dbInst_create $block $master macro_clkbuf_$index]
    set net    [odb::dbNet_create $block macro_clk_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $net
    foreach pin $macro_pins {
      $pin connect $net
    }
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    incr index
  }
  puts "cts: $index macro clock buffers"
}

# Each block clock pin gets a buffer of its own beside it, outside the
# block, fed from the tree buffer whose output arrives nearest the flops'
# mean less the block's own insertion delay, so that the block's registers
# are clocked with the level's. Distance counts against a candidate at the
# wire's delay on M5.
proc attach_block_clocks {pins clock_port insertion_ps} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $::block_clock_buffer]
  set row    [[lindex [$block getRows] 0] getSite]
  set height [$row getHeight]

  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set arrivals {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
      if {$arrival ne ""} {
        lappend arrivals $arrival
      }
    }
  }
  set mean   [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set target [expr {$mean - $insertion_ps - 30.0}]

  set candidates {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp "^(clkbuf|delaybuf)_.*_${clock_port}(_regs)?$" $name]} {
      lassign [$inst getLocation] x y
      set arrival [get_property [get_pins $name/Y] arrival_max_rise]
      lappend candidates [list $x $y [[$inst findITerm Y] getNet] $arrival]
    }
  }
  puts [format "cts: flop mean arrival %.1f ps, block buffer target %.1f ps, %d candidates" \
    $mean $target [llength $candidates]]

  set index 0
  foreach pin $pins {
    lassign [$pin getAvgXY] found x y
    set box [[$pin getInst] getBBox]
    if {abs($y - [$box yMin]) < abs($y - [$box yMax])} {
      set y [expr {[$box yMin] - 2 * $height}]
    } else {
      set y [expr {[$box yMax] + $height}]
    }

    set best ""
    set score inf
    foreach candidate $candidates {
      lassign $candidate candidate_x candidate_y net arrival
      set distance [ord::dbu_to_microns [expr {abs($candidate_x - $x) + abs($candidate_y - $y)}]]
      set here [expr {abs($arrival + 0.3 * $distance - $target)}]
      if {$here < $score} {
        set score $here
        set best $net
        set best_arrival $arrival
      }
    }

    set buffer [odb::dbInst_create $block $master block_clkbuf_$index]
    set net    [odb::dbNet_create $block block_clk_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    puts [format "cts: [[$pin getInst] getName] fed from [$best getName] at %.1f ps" $best_arrival]
    incr index
  }
}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
source flow/$level/clock.tcl
detailed_placement
global_connect

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Port budgets count from the mean arrival of the built tree, so each SDC is
# read again once the tree's wires are estimated. Hold is repaired first in
# mode shift, where the scan inputs are timed, and then in mode func, both
# at both corners with a margin, because a block's hold reads a few ps worse
# in flat timing than alone. The func SDC replaces the clocks, port delays
# and case analysis of the shift one. Setup is repaired on the worst
# endpoints with a smaller margin than at placement, since a full pass over
# both corners took over 25 minutes.
set clock_tree_built 1
set hold_margin_ps   15.0

estimate_parasitics -placement
# The level's clock.tcl may raise the resizer's buffer limit for the scan
# links, which at the top need more delay cells than the default allows.
read_constraints shift
estimate_parasitics -placement
set shift_hold_args [list -hold -hold_margin $hold_margin_ps -max_utilization [expr {100 * $max_utilization}]]
if {[info exists shift_buffer_percent]} {
  lappend shift_hold_args -max_buffer_percent $shift_buffer_percent
}
if {[catch {repair_timing {*}$shift_hold_args} message]} {
  puts "cts: shift hold repair stopped: $message"
}

read_constraints func
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1

repair_design -max_utilization [expr {100 * $max_utilization}]
repair_timing -setup -setup_margin 10.0 -repair_tns 20 -skip_last_gasp \
  -max_utilization [expr {100 * $max_utilization}]
repair_timing -hold -hold_margin $hold_margin_ps \
  -max_utilization [expr {100 * $max_utilization}]

detailed_placement
check_placement -verbose
global_connect

check_constrained
check_supplies 0

write_db $work/cts.odb
report_stage cts
