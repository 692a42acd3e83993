# ============================================================================
# clock.tcl : top clock trees with macros and slices beside them
# ============================================================================

# Clock nets are estimated on M5, where the trees run, and not with the
# platform's average clock resistance, which is nearly three times higher.
set_wire_rc -clock -layer M5

# Pin buffers
# Placement repair buffers each port at its driver or first load, so the
# wire to a far pin stays behind the buffer, and a slice's scan output took
# 500 ps to reach its pin. A port whose nearest cell is over 20 um from its
# pin gets a second buffer at the pin, and the tree stage's repair then
# buffers the wire between the two.
proc buffer_port_pins {cell limit_um} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set inset [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
  set added 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![llength [$net getITerms]]} {
      continue
    }
    lassign [$bterm getFirstPinLocation] found x y
    set nearest inf
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] cell_x cell_y
      set nearest [expr {min($nearest, abs($cell_x - $x) + abs($cell_y - $y))}]
    }
    if {[ord::dbu_to_microns $nearest] <= $limit_um} {
      continue
    }
    set x [expr {min(max($x, [$core xMin] + $inset), [$core xMax] - $inset)}]
    set y [expr {min(max($y, [$core yMin] + $inset), [$core yMax] - $inset)}]
    insert_buffer -buffer_cell $cell -net [$net getName] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name pin_buffer_[incr added]
  }
  puts "cts: $added pin buffers"
}
buffer_port_pins BUFx4_ASAP7_75t_L 20.0

# ----------------------------------------------------------------------------
# Slice insertion delay
# ----------------------------------------------------------------------------
# The slice's own tree is read from its slow view, as the middle of its
# shortest and longest clock tree paths, so that a new slice run moves the
# slices' feed points with it.
proc view_insertion {file clock_pin} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$clock_pin\")" $text]
  if {$start < 0} {
    error "cts: $file has no pin $clock_pin"
  }
  set paths {}
  foreach kind {min max} {
    set at [string first "timing_type : ${kind}_clock_tree_path;" $text $start]
    if {$at < 0 || ![regexp -start $at {values\("([0-9.]+)"\)} $text -> value]} {
      error "cts: $file gives no ${kind}_clock_tree_path on $clock_pin"
    }
    lappend paths $value
  }
  puts [format "cts: slice clock tree paths %.1f to %.1f ps at SS" {*}$paths]
  return [expr {([lindex $paths 0] + [lindex $paths 1]) / 2.0}]
}
set slice_insertion [view_insertion build/slice/slice_slow.lib core_clk]

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
# The line buffers and the slices leave the core tree for the build. Each
# slice gets a buffer of its own, fed where the top's arrival is the flops'
# mean less the slice's insertion delay. With the slices as sinks the tree
# builder delayed every top register to balance them.
set macro_clock_buffer BUFx6f_ASAP7_75t_L
set block_clock_buffer BUFx12f_ASAP7_75t_L
set macro_clocks [detach_macro_clocks core_clk fake*]
set block_clocks [detach_macro_clocks core_clk slice]

# Most top flops sit behind the 147 clock gates, whose branches hold 8 to
# 256 flops. Built as two trees, gates and ungated flops, the builder put a
# chain of about 50 delay buffers at the root of the ungated tree to match
# the deepest gate and still left 180 ps of spread. The gates and the
# ungated flops now share one tree without insertion delay, and the leaves
# are balanced below.
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size 16 \
  -sink_clustering_max_diameter 40 \
  -macro_clustering_size 8 \
  -macro_clustering_max_diameter 60 \
  -no_insertion_delay \
  -apply_ndr none

# ----------------------------------------------------------------------------
# Leaf balance
# ----------------------------------------------------------------------------
# The flops of a leaf that arrives early against the 90th percentile of the
# core leaves get delay buffers between them and their leaf buffer, behind
# the same gate. Ungated leaves are about 240 ps early, since a gate and
# its own branch add that much, and gated ones up to 140 ps.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc core_leaves {} {
  set block [ord::get_db_block]
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} {
      continue
    }
    set pins {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        lappend pins [get_pins [[$iterm getInst] getName]/CLK]
      }
    }
    if {[llength $pins] && [get_property [lindex [get_property [lindex $pins 0] clocks] 0] name] eq "core_clk"} {
      lappend leaves [list [$inst getName] $pins]
    }
  }
  return $leaves
}

proc leaf_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Items are {x y object}. A group whose box spans more than the given half
# perimeter is split at its median until every group fits.
proc compact_groups {items span_um} {
  set span [ord::microns_to_dbu $span_um]
  set groups {}
  set pending [list $items]
  while {[llength $pending]} {
    set pending [lassign $pending group]
    set xs [lmap item $group {lindex $item 0}]
    set ys [lmap item $group {lindex $item 1}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $group] == 1 || $width + $height <= $span} {
      lappend groups $group
    } else {
      lappend pending {*}[split_by_place $group [expr {([llength $group] + 1) / 2}]]
    }
  }
  return $groups
}

proc pin_items {pins} {
  lmap pin $pins {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
    list $x $y $pin
  }
}

# Far clock sinks
# The tree builder left flops of the output FIFO over 100 um from their leaf
# buffer, and clock gates up to 150 um from theirs, which gave them up to
# 186.7 ps of clock pin slew at TT. The flops and gates of each tree net are
# grouped by place, and every group whose middle lies over 30 um from the
# net's driver gets a copy of the driver at its middle, on the same input
# net, so that its depth in the tree stays the same.
proc split_far_sinks {span_um reach_um} {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu $reach_um]
  set copies 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} {
      continue
    }
    set input  [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    lassign [$inst getLocation] driver_x driver_y
    set items {}
    foreach iterm [$output getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[$iterm isInputSignal] && ([string match SDFH* $master] || [string match ICG* $master])} {
        lassign [[$iterm getInst] getLocation] x y
        lappend items [list $x $y $iterm]
      }
    }
    if {![llength $items]} {
      continue
    }
    foreach group [compact_groups $items $span_um] {
      set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
      if {abs($x - $driver_x) + abs($y - $driver_y) <= $reach} {
        continue
      }
      set copy [odb::dbInst_create $block [$inst getMaster] clkbuf_far_[incr copies]]
      set net  [odb::dbNet_create $block clknet_far_$copies]
      $net setSigType CLOCK
      [$copy findITerm A] connect $input
      [$copy findITerm Y] connect $net
      foreach item $group {
        set iterm [lindex $item 2]
        $iterm disconnect
        $iterm connect $net
      }
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
    }
  }
  puts "cts: $copies tree buffers copied to far sinks"
}
split_far_sinks 40.0 30.0
estimate_parasitics -placement

# Slow sinks
# The 16 gates of an output FIFO cluster still saw 50 to 64 ps of clock pin
# slew at TT on their BUFx8 leaf, and routing added about 7%. A tree buffer
# whose flops or gates see more than 50 ps is made one size stronger, up to
# BUFx24, and the estimate is taken again.
set stronger [dict create BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L \
  BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L]
set upsized 0
for {set round 0} {$round < 4} {incr round} {
  set slow {}
  foreach pin [get_pins -quiet -hierarchical */CLK] {
    if {[get_property $pin slew_max_rise] <= 50.0} {
      continue
    }
    set driver [get_cells -quiet -of_objects [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]]
    if {$driver ne "" && [string match clkbuf* [get_full_name $driver]]} {
      lappend slow [get_full_name $driver]
    }
  }
  set changed 0
  foreach name [lsort -unique $slow] {
    set master [get_property [get_cells $name] ref_name]
    if {[dict exists $stronger $master]} {
      replace_cell [get_cells $name] [dict get $stronger $master]
      incr changed
    }
  }
  incr upsized $changed
  if {!$changed} {
    break
  }
  estimate_parasitics -placement
}
puts "cts: $upsized tree buffers made stronger for clock pin slew"

# A leaf whose flops span over 40 um gets a delay chain for each part.
set leaves {}
set split_leaves 0
foreach leaf [core_leaves] {
  lassign $leaf name pins
  set groups [compact_groups [pin_items $pins] 40.0]
  if {[llength $groups] > 1} {
    incr split_leaves
  }
  foreach group $groups {
    lappend leaves [list $name [lmap item $group {lindex $item 2}]]
  }
}
puts "cts: $split_leaves leaves split by place"
set arrivals [lsort -real [lmap leaf $leaves {leaf_arrival [lindex $leaf 1]}]]
set balance_target [lindex $arrivals [expr {int(0.9 * ([llength $arrivals] - 1))}]]
puts [format "cts: %d core leaves from %.1f to %.1f ps, target %.1f ps" \
  [llength $leaves] [lindex $arrivals 0] [lindex $arrivals end] $balance_target]

# Leaf nets also carry clock gates, so each buffer takes only the leaf's
# flops, and the next goes between it and them. The last buffer drives up
# to 17 flops, which a BUFx4 did at 68.7 ps of clock pin slew at TT, so
# the delay buffers are BUFx6f.
set balance_buffers 0
for {set round 0} {$round < 20} {incr round} {
  set inserted 0
  foreach leaf $leaves {
    lassign $leaf name pins
    if {[leaf_arrival $pins] > $balance_target - 10.0} {
      continue
    }
    set x 0
    set y 0
    foreach pin $pins {
      lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] pin_x pin_y
      set x [expr {$x + $pin_x}]
      set y [expr {$y + $pin_y}]
    }
    set location [list [ord::dbu_to_microns [expr {$x / [llength $pins]}]] [ord::dbu_to_microns [expr {$y / [llength $pins]}]]]
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -net [get_full_name [get_nets -of_objects [lindex $pins 0]]] \
      -load_pins [lmap pin $pins {get_full_name $pin}] -location $location \
      -buffer_name clkdelay_[incr balance_buffers]_core_clk
    incr inserted
  }
  if {!$inserted} {
    break
  }
  estimate_parasitics -placement
}
set arrivals [lsort -real [lmap leaf $leaves {leaf_arrival [lindex $leaf 1]}]]
puts [format "cts: %d delay buffers in %d rounds, leaves now %.1f to %.1f ps" \
  $balance_buffers $round [lindex $arrivals 0] [lindex $arrivals end]]

# ----------------------------------------------------------------------------
# Line buffers
# ----------------------------------------------------------------------------
# Each line buffer's clock buffer hangs on the nearest leaf of the ungated
# register tree. On the first level of the gates' tree its input saw 517 ps
# of slew from nets that crossed the west region. The ungated leaves stand
# at their flops, so the south row's macros are fed over about 100 um and
# clocked about 100 ps after the flops, which costs hold at their inputs.
proc ungated_leaves {clock_port} {
  set block [ord::get_db_block]
  set root  [[$block findBTerm $clock_port] getNet]
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]] && ![string match clkdelay* [$inst getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    set flops 0
    foreach iterm [$output getITerms] {
      if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        incr flops
      }
    }
    if {!$flops} {
      continue
    }
    set net [[$inst findITerm A] getNet]
    set ungated 0
    for {set depth 0} {$depth < 40} {incr depth} {
      if {$net eq $root} {
        set ungated 1
        break
      }
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$ungated} {
      lappend leaves [$inst getName]
    }
  }
  return $leaves
}

# The leaves are renamed, since attach_macro_clocks takes its drivers by
# name.
set index 0
foreach name [ungated_leaves core_clk] {
  [[ord::get_db_block] findInst $name] rename clkleaf_[incr index]_core_clk
}
puts "cts: $index ungated leaf buffers"
attach_macro_clocks $macro_clocks clkleaf_*_core_clk

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------
# The input link leaves the registers at its pins about a third of the
# cycle, so they must be clocked at the mean arrival of the core flops.
# Each that arrives over 5 ps early gets a buffer on its own clock net,
# behind the same gate, one round at a time. With 15 ps the routed
# registers stood 33 ps ahead of the mean and missed setup by 2.4 ps.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc core_flop_mean {} {
  set arrivals {}
  foreach pin [get_pins -quiet [all_registers -clock core_clk -clock_pins]] {
    if {[string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# The registers behind the link pins, through the port buffers
proc port_registers {port direction} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set found {}
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set next NULL
    foreach iterm [$net getITerms] {
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && ($direction eq "in" ? [$iterm isInputSignal] : [$iterm isOutputSignal])} {
        lappend found [get_pins [$inst getName]/CLK]
      } elseif {[string match BUF* $master]} {
        if {$direction eq "in" && [$iterm isInputSignal]} {
          set next [[$inst findITerm Y] getNet]
        } elseif {$direction eq "out" && [$iterm isOutputSignal]} {
          set next [[$inst findITerm A] getNet]
        }
      }
    }
    set net $next
  }
  return $found
}

set port_clock_pins {}
foreach port [get_ports {in_data[*] in_valid in_sof in_eol in_cfg}] {
  lappend port_clock_pins {*}[port_registers [get_full_name $port] in]
}
lappend port_clock_pins {*}[port_registers in_ready out]
set port_clock_pins [lsort -unique $port_clock_pins]
puts "cts: [llength $port_clock_pins] link port registers"

set port_buffers 0
for {set round 0} {$round < 4} {incr round} {
  set mean [core_flop_mean]
  set early [dict create]
  foreach pin $port_clock_pins {
    if {[get_property $pin arrival_max_rise] < $mean - 5.0} {
      dict lappend early [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin]
    }
  }
  puts [format "cts: port registers, round %d, mean %.1f ps, %d early" $round $mean \
    [llength [concat {*}[dict values $early]]]]
  if {![dict size $early]} {
    break
  }
  dict for {net pins} $early {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $net -load_pins $pins \
      -buffer_name port_clkbuf_[incr port_buffers]
  }
  estimate_parasitics -placement
}
puts "cts: $port_buffers port register clock buffers"

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------
# Each slice hangs on a tree net that is surely early, and delay buffers in
# front of its clock buffer then bring its pin to the top flops' mean less
# the slice's insertion delay less a lead. A delay buffer adds about 25 ps
# at the estimate, and the loop of the clean build added one while a pin
# was more than 4 ps early, so its pins ended about 16 ps after their
# target (320.5 ps against 303.9 ps). Its flat timing at SS with sign-off's
# extraction then put the slices' flops after the top's mean of 444.0 ps,
# u_slice0 and u_slice1 by 21.7 ps and u_slice2 and u_slice3 by 14.8 ps.
# Zero lateness at that build lies at an estimated pin arrival of 298.8 ps
# and 305.7 ps, which are the leads below (mean less insertion less 25.1 ps
# and 18.2 ps). The pair lead differs since the two pairs' flops differ by
# 7 ps at the same estimated pin arrival. The loop now adds a buffer only
# while a pin lies more than half a buffer's delay early. The last buffer
# in front of each pin then takes the size or hold buffer whose arrival
# lies nearest its target: against a BUFx4 the other sizes come 3 to 10 ps
# earlier, and HB1xp67 and HB2xp67 14 and 26 ps later.
set slice_lead {u_slice0 25.1 u_slice1 25.1 u_slice2 18.2 u_slice3 18.2}
set feed_step 25.0
set feed_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L \
                BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L}
attach_block_clocks $block_clocks core_clk [expr {$slice_insertion + 100.0}]

set slice_pins [lmap pin $block_clocks {get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]}]
proc slice_target {mean index} {
  set lead [dict get $::slice_lead [[[lindex $::block_clocks $index] getInst] getName]]
  return [expr {$mean - $::slice_insertion - $lead}]
}

set slice_delays 0
set last_feed {}
for {set round 0} {$round < 16} {incr round} {
  estimate_parasitics -placement
  set mean [core_flop_mean]
  set inserted 0
  set index -1
  foreach pin $slice_pins {
    incr index
    set target [slice_target $mean $index]
    set arrival [get_property $pin arrival_max_rise]
    puts [format "cts: round %d, %s at %.1f ps, target %.1f ps" $round [get_full_name $pin] $arrival $target]
    if {$arrival >= $target - $feed_step / 2.0} {
      continue
    }
    set feed [[ord::get_db_block] findInst block_clkbuf_$index]
    lassign [$feed getLocation] x y
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_full_name [get_nets -of_objects [get_pins block_clkbuf_$index/A]]] \
      -load_pins [list block_clkbuf_$index/A] -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name slice_clkdelay_[incr slice_delays]
    dict set last_feed $index 1
    incr inserted
  }
  if {!$inserted} {
    break
  }
}

# Trim of the last delay buffer
set mean [core_flop_mean]
set index -1
foreach pin $slice_pins {
  incr index
  if {![dict exists $last_feed $index]} {
    continue
  }
  set cell [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins block_clkbuf_$index/A]] -filter "direction == output"]]
  set best {}
  foreach size $feed_sizes {
    replace_cell $cell $size
    estimate_parasitics -placement
    set target [slice_target $mean $index]
    set error [expr {abs([get_property $pin arrival_max_rise] - $target)}]
    if {$best eq "" || $error < [lindex $best 1]} {
      set best [list $size $error]
    }
  }
  replace_cell $cell [lindex $best 0]
}
estimate_parasitics -placement
set mean [core_flop_mean]
set index -1
foreach pin $slice_pins {
  incr index
  puts [format "cts: %s at %.1f ps, target %.1f ps, flop mean %.1f ps" [get_full_name $pin] \
    [get_property $pin arrival_max_rise] [slice_target $mean $index] $mean]
}
puts "cts: $slice_delays slice feed delay buffers"

# The scan links see what spread the tree leaves, and their hold repair
# can need more delay cells than the resizer's default limit.
set shift_buffer_percent 60
