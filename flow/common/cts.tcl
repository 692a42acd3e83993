# ============================================================================
# cts.tcl : clock tree, post-tree timing repair and legal placement
# ============================================================================

set corners {SS FF}
source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/common/report.tcl
source flow/common/scan.tcl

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
  # Only registers of the block's own clock count toward the mean. With the
  # early olink_clk flops in it, the slices were fed 43 ps ahead of it.
  set arrivals {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set pin [get_pins [$inst getName]/CLK]
    set names [lmap clock [get_property $pin clocks] {get_full_name $clock}]
    if {[lsearch -exact $names $clock_port] < 0} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  if {![llength $arrivals]} {
    error "cts: no register is clocked by $clock_port"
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
# Leaf drivers
# ----------------------------------------------------------------------------
# Items are {x y object}. A group over the limit is halved at the median of
# the longer side of its box, so groups stay compact and near in size.
proc split_by_place {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set half   [expr {[llength $sorted] / 2}]
  return [concat [split_by_place [lrange $sorted 0 $half-1] $limit] \
                 [split_by_place [lrange $sorted $half end] $limit]]
}

proc register_clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [string match SDFH* [$master getName]]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $x $y $iterm]
    }
  }
  return $loads
}

proc place_at_centre {inst group} {
  set xs [lmap item $group {lindex $item 0}]
  set ys [lmap item $group {lindex $item 1}]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Each clock gate is cloned until no copy drives more than the limit of
# registers, and every copy stands at the centre of its own registers. The
# gates then take the place of leaf buffers, so gated and free registers lie
# at the same depth and the tree builder needs no delay chain to balance them.
proc clone_clock_gates {limit gate_master} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $gate_master]
  set gates  [lmap inst [$block getInsts] {
    expr {[string match ICG* [[$inst getMaster] getName]] ? $inst : [continue]}
  }]

  set clones 0
  foreach gate $gates {
    set output [[$gate findITerm GCLK] getNet]
    set groups [split_by_place [register_clock_loads $output] $limit]
    $gate swapMaster $master
    place_at_centre $gate [lindex $groups 0]
    share_scan_enable $gate [lindex $groups 0]

    set index 0
    foreach group [lrange $groups 1 end] {
      incr index
      set clone [odb::dbInst_create $block $master [$gate getName]_clone_$index]
      set net   [odb::dbNet_create $block [$output getName]_clone_$index]
      $net setSigType CLOCK
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$clone findITerm GCLK] connect $net
      foreach item $group {
        set load [lindex $item 2]
        $load disconnect
        $load connect $net
      }
      place_at_centre $clone $group
      share_scan_enable $clone $group
      incr clones
    }
  }
  puts "cts: [llength $gates] clock gates, $clones clones of at most $limit registers"
}

# A gate takes its test enable from the branch of the scan enable tree that
# serves its own flops. On the original gate's branch, the copies spread
# over the gate's whole span left their SE pins at a 0.66 ns slew.
proc share_scan_enable {gate group} {
  set enable [[[lindex [lindex $group 0] 2] getInst] findITerm SE]
  set pin [$gate findITerm SE]
  $pin disconnect
  $pin connect [$enable getNet]
}

# Registers straight on the clock port get a buffer for each group, at the
# same depth as the clock gates' copies.
proc buffer_free_registers {clock_port limit buffer_master} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  set root   [[$block findBTerm $clock_port] getNet]

  set index 0
  foreach group [split_by_place [register_clock_loads $root] $limit] {
    set buffer [odb::dbInst_create $block $master free_clkbuf_$index]
    set net    [odb::dbNet_create $block free_clk_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $root
    [$buffer findITerm Y] connect $net
    foreach item $group {
      set load [lindex $item 2]
      $load disconnect
      $load connect $net
    }
    place_at_centre $buffer $group
    incr index
  }
  puts "cts: $index buffers for the free registers of $clock_port"
}

# Leaf buffers whose output arrives more than the margin ahead of the mean
# of all leaf buffers take the slower master, which pulls the early tail of
# the registers toward the rest without a delay cell.
proc slow_early_leaves {pattern slow_master margin_ps} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $slow_master]
  estimate_parasitics -placement

  set leaves {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      set arrival [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
      lappend leaves [list $inst $arrival]
    }
  }
  if {![llength $leaves]} {
    error "cts: no leaf buffer matches $pattern"
  }
  set arrivals [lmap leaf $leaves {lindex $leaf 1}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

  set slowed 0
  foreach leaf $leaves {
    lassign $leaf inst arrival
    if {$arrival < $mean - $margin_ps} {
      $inst swapMaster $master
      incr slowed
    }
  }
  puts [format "cts: %d of %d leaf buffers slowed, mean arrival %.1f ps" $slowed [llength $leaves] $mean]
}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
source flow/$level/clock.tcl
detailed_placement
global_connect

# ----------------------------------------------------------------------------
# Scan order
# ----------------------------------------------------------------------------
order_scan_chains $scan_chains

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

# The scan enable is freed for the design repair, as at placement, so that
# its tree serves the clock gates' copies too. Slew is repaired with a
# margin, since the copies' enable nets came out of extraction a few ps over
# the 320 ps limit without it.
unset_case_analysis [get_ports $scan_enable]
repair_design -slew_margin 15 -max_utilization [expr {100 * $max_utilization}]
read_constraints func
estimate_parasitics -placement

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
