# ============================================================================
# eco.tcl : timing ECO and incremental route of a routed database
# ============================================================================

set corners {SS TT FF}
source flow/common/setup.tcl
source flow/common/checks.tcl

set func_sdc        $::env(ECO_FUNC_SDC)
set shift_sdc       $::env(ECO_SHIFT_SDC)
set setup_margin_ps $::env(ECO_SETUP_MARGIN)
set hold_margin_ps  $::env(ECO_HOLD_MARGIN)
set clock_slew_ps   $::env(ECO_CLOCK_SLEW)
set clock_nets      $::env(ECO_CLOCK_NETS)
set signoff_run     $::env(ECO_SIGNOFF)
set from            $::env(ECO_FROM)
set to              $::env(ECO_TO)

read_db $work/$from.odb
set block [ord::get_db_block]

# ECO_SWAP_LIST names the threshold swaps (instance and master a line) that
# a round of swaps alone chose. odb applies them to the start database, so
# that every wire is kept, and the round is written at once.
if {[info exists ::env(ECO_SWAP_LIST)] && $::env(ECO_SWAP_LIST) ne ""} {
  set swap_list [open $::env(ECO_SWAP_LIST)]
  set swaps 0
  while {[gets $swap_list line] >= 0} {
    lassign $line name master
    set inst [$block findInst $name]
    set cell [[ord::get_db] findMaster $master]
    if {$inst eq "NULL" || $cell eq "NULL"} {
      error "eco: the swap list names $name and $master, which the database does not hold"
    }
    $inst swapMaster $cell
    incr swaps
  }
  close $swap_list
  puts "eco: $swaps threshold swaps applied"

  write_db $work/$to.odb
  write_def $work/$to.def
  write_verilog $work/$to.v
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $work/$to.spef
  exit
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Sign-off's extraction of this very database is read at each corner. Its
# report names the hash of the database it judged, so a run on an older
# layout is refused. With no sign-off run given, the final stage's own
# extraction serves every corner.
if {$signoff_run ne ""} {
  set report [open $signoff_run/report.json]
  set judged [read $report]
  close $report
  set wanted [lindex [exec sha256sum $work/$from.odb] 0]
  if {![regexp "\"$work/$from.odb\": \"$wanted\"" $judged]} {
    error "eco: $signoff_run/report.json did not judge $work/$from.odb as it stands"
  }
}
foreach corner $corners {
  set spef [expr {$signoff_run ne "" ? "$signoff_run/parasitics/$corner.spef" : "$work/$from.spef"}]
  if {![file isfile $spef]} {
    error "eco: no parasitics $spef"
  }
  puts "eco: corner $corner parasitics $spef"
  read_spef -corner $corner $spef
}

set_flow_parasitics
set_flow_dont_use
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer

# ----------------------------------------------------------------------------
# Register threshold swaps
# ----------------------------------------------------------------------------
# ECO_REGISTER_LIST names flops (instance and SLVT master a line) that
# eco_registers.tcl found on paths under the setup margin. They are swapped
# by odb before the incremental route opens, because a swap inside it takes
# the wires of the flop's nets, the scan enable among them. The footprint
# and pins stay, so the flop keeps its place as a sink of the frozen tree.
# A dont_touch on the flop is lifted for the swap alone.
if {[info exists ::env(ECO_REGISTER_LIST)] && $::env(ECO_REGISTER_LIST) ne ""} {
  set register_list [open $::env(ECO_REGISTER_LIST)]
  set register_swaps 0
  while {[gets $register_list line] >= 0} {
    lassign $line name master
    set inst [$block findInst $name]
    set cell [[ord::get_db] findMaster $master]
    if {$inst eq "NULL" || $cell eq "NULL"} {
      error "eco: the register list names $name and $master, which the database does not hold"
    }
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster $cell
    $inst setDoNotTouch $held
    incr register_swaps
  }
  close $register_list
  puts "eco: $register_swaps registers swapped to SLVT ahead of the repair"
}

# ----------------------------------------------------------------------------
# Starting state
# ----------------------------------------------------------------------------
# Every cell's master, place and connections, fill aside, so that the
# changes can be found afterwards without trusting the repair's own count.
proc cell_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isFiller]} {
      continue
    }
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend pins [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus] $pins]
  }
  return $state
}

set before [cell_state]
set fill_before [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    dict set fill_before [list [[$inst getMaster] getName] {*}[$inst getLocation]] 1
  }
}

# ECO_SWAP_ONLY set to 1 keeps the fill and every wire (see below).
set swap_only [expr {[info exists ::env(ECO_SWAP_ONLY)] && $::env(ECO_SWAP_ONLY) eq "1"}]
if {!$swap_only} {
  remove_fillers
}

# ----------------------------------------------------------------------------
# Hold in mode shift
# ----------------------------------------------------------------------------
# Mode shift comes first, since the func SDC's false path to the scan inputs
# and its case analysis on the scan enable would stay in force after it.
set clock_tree_built 1

proc read_eco_constraints {file} {
  tee -variable messages [list read_sdc $file]
  set unmatched [regexp -all -line -inline {^.*(?:not found|matches no|no valid).*$} $messages]
  if {[llength $unmatched]} {
    error "$file: [llength $unmatched] commands match nothing:\n[join $unmatched \n]"
  }
}

proc report_corners {mode} {
  foreach corner {SS FF} {
    puts [format "eco: mode %s corner %s setup %.1f ps hold %.1f ps" $mode $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
}

# Hold at the endpoints
# The resizer's hold repair estimates every net that it tries again, and so
# lost sign-off's parasitics of a line buffer's write enable, which it then
# took as met (-2.3 ps at FF in sign-off, +10.5 ps in the session, no cell
# changed). Each endpoint under the margin therefore gets delay buffers in
# front of it, as many as its shortfall needs at 6 ps each, found with
# sign-off's parasitics ahead of any change in the mode. An endpoint whose
# setup slack cannot pay 25 ps a buffer is reported and left.
proc buffer_hold_endpoints {margin_ps setup_margin_ps} {
  set ends [dict create]
  foreach path_end [find_timing_paths -path_delay min -slack_max $margin_ps -group_path_count 100000 -endpoint_path_count 1] {
    set name  [get_full_name [$path_end pin]]
    set slack [sta::time_sta_ui [$path_end slack]]
    if {![dict exists $ends $name] || $slack < [dict get $ends $name]} {
      dict set ends $name $slack
    }
  }
  set inserted 0
  dict for {name slack} $ends {
    set pin   [get_pins $name]
    set count [expr {int(ceil(($margin_ps - $slack) / 6.0))}]
    set setup [get_property $pin slack_max]
    if {$setup - 25.0 * $count < $setup_margin_ps} {
      puts [format "eco: hold %.1f ps at %s left, setup slack %.1f ps" $slack $name $setup]
      continue
    }
    # A register held since an earlier round is released for its own buffers.
    set load [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set held [$load isDoNotTouch]
    $load setDoNotTouch 0
    lassign [$load getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_full_name [get_nets -of_objects $pin]] \
        -load_pins [list $name] -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name eco_hold_[incr inserted]
    }
    $load setDoNotTouch $held
  }
  puts "eco: [dict size $ends] hold endpoints under $margin_ps ps, $inserted delay buffers"
}

read_eco_constraints $shift_sdc
report_corners shift

# Slew and load
# The design repair builds its buffer trees from the global routes once
# they are loaded, and the routed database's routes stopped it (RSZ-0074).
# It therefore runs ahead of the incremental route, and the nets that it
# changed are connected again afterwards, so that the route takes them up.
# The scan enable is free here, as in the tree stage.
unset_case_analysis [get_ports $scan_enable]
set design_before [cell_state]
if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0} {
  repair_design -max_utilization [expr {100 * $max_utilization}]
}
set design_changed {}
dict for {name state} [cell_state] {
  if {![dict exists $design_before $name] || [dict get $design_before $name] ne $state} {
    lappend design_changed $name
  }
}
read_eco_constraints $shift_sdc

# A net made ahead of the incremental route is never taken up by it, and
# the release run's top was left with the two output nets of the repair's
# buffers unrouted. Each added buffer is therefore taken out and inserted
# again, in the same place and size, once the incremental route is open.
set design_added {}
foreach name $design_changed {
  if {![dict exists $design_before $name]} {
    set inst [$block findInst $name]
    set output [lindex [lmap iterm [$inst getITerms] {
      expr {[$iterm isOutputSignal] ? $iterm : [continue]}
    }] 0]
    set input [lindex [lmap iterm [$inst getITerms] {
      expr {[$iterm isInputSignal] ? $iterm : [continue]}
    }] 0]
    set out_net [$output getNet]
    set in_net [$input getNet]
    if {[llength [$out_net getBTerms]]} {
      error "eco: the design repair's buffer $name drives a port"
    }
    set loads {}
    foreach iterm [$out_net getITerms] {
      if {$iterm ne $output} {
        lappend loads $iterm
      }
    }
    lappend design_added [list $name [[$inst getMaster] getName] [$inst getLocation] $in_net $loads]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $in_net
    }
    $input disconnect
    $output disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
  }
}

global_route -start_incremental
foreach name $design_changed {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      $iterm disconnect
      $iterm connect $net
    }
  }
}
foreach added $design_added {
  lassign $added name master location in_net loads
  lassign $location x y
  set pins [lmap iterm $loads {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]
  insert_buffer -buffer_cell $master -net [$in_net getName] -load_pins $pins \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name
}
puts "eco: design repair changed [llength $design_changed] cells ahead of the incremental route, [llength $design_added] buffers inserted again"

# Sizes chosen ahead of the round
# ECO_RESIZE_LIST names cells (instance and master a line) that
# eco_sizing.tcl sized on sign-off's parasitics. They change inside the
# incremental route, so that the nets at their pins are routed again, and
# ahead of hold repair, which then sees them. A resized flop keeps its name
# and its leaf clock net, whose wire is routed again to the new pin.
if {[info exists ::env(ECO_RESIZE_LIST)] && $::env(ECO_RESIZE_LIST) ne ""} {
  set resize_list [open $::env(ECO_RESIZE_LIST)]
  set resizes 0
  while {[gets $resize_list line] >= 0} {
    lassign $line name master
    set inst [$block findInst $name]
    set cell [[ord::get_db] findMaster $master]
    if {$inst eq "NULL" || $cell eq "NULL"} {
      error "eco: the resize list names $name and $master, which the database does not hold"
    }
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster $cell
    $inst setDoNotTouch $held
    incr resizes
  }
  close $resize_list
  puts "eco: $resizes cells sized from the resize list"
}

buffer_hold_endpoints $hold_margin_ps $setup_margin_ps

# ----------------------------------------------------------------------------
# Setup, slew and hold in mode func
# ----------------------------------------------------------------------------
read_eco_constraints $func_sdc
report_corners func
report_tns -digits 1

# ECO_SETUP_MOVES, where set, gives the setup repair's moves in order
# (repair_timing -sequence). Unset or empty, the tool's own sequence runs,
# and none skips the repair.
set setup_moves {}
set repair_setup 1
if {[info exists ::env(ECO_SETUP_MOVES)] && $::env(ECO_SETUP_MOVES) eq "none"} {
  set repair_setup 0
} elseif {[info exists ::env(ECO_SETUP_MOVES)] && $::env(ECO_SETUP_MOVES) ne ""} {
  set setup_moves [list -sequence $::env(ECO_SETUP_MOVES)]
}
if {$swap_only} {
  lappend setup_moves -skip_pin_swap -skip_last_gasp
}

# ECO_KEEP_REGISTERS set to 1 holds every register as it is. A resized flop
# moves, which reroutes its scan-enable net across the slice and moves a
# sink of the frozen clock tree.
if {[info exists ::env(ECO_KEEP_REGISTERS)] && $::env(ECO_KEEP_REGISTERS) eq "1"} {
  set_dont_touch [all_registers]
}
if {$repair_setup && [worst_slack -max] < $setup_margin_ps} {
  repair_timing -setup -setup_margin $setup_margin_ps -max_utilization [expr {100 * $max_utilization}] {*}$setup_moves
}

# Load isolation
# ECO_ISOLATE_NETS names nets whose driver is too weak for its loads. A
# BUFx2 at the driver takes the loads with at least 25 ps of setup slack,
# so that the critical loads see less capacitance. The buffer and its
# rerouted wire cost an off-path load 14 to 16 ps after extraction, and a
# load at 17.5 ps went below zero. Where every load is critical, a BUFx6f
# takes them all, and the driver then sees a single pin. Register pins stay
# on the driver, because a reconnected register has all its nets rerouted,
# its clock net among them. The resizer's own buffer moves stop on the
# routed database (RSZ-0074).
if {[info exists ::env(ECO_ISOLATE_NETS)] && $::env(ECO_ISOLATE_NETS) ne ""} {
  set isolate_slack_ps 25.0
  set registers [dict create]
  foreach cell [all_registers] {
    dict set registers [get_full_name $cell] 1
  }

  set isolated 0
  foreach name $::env(ECO_ISOLATE_NETS) {
    set net [get_nets -quiet $name]
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $net] != 1 || [llength $driver] != 1} {
      error "eco: $name is no net with a single driver"
    }
    set off_path {}
    set critical {}
    foreach load [get_pins -of_objects $net -filter "direction==input"] {
      if {[dict exists $registers [get_full_name [get_cells -of_objects $load]]]} {
        continue
      }
      if {[get_property $load slack_max] >= $isolate_slack_ps} {
        lappend off_path [get_full_name $load]
      } else {
        lappend critical [get_full_name $load]
      }
    }
    set loads [expr {[llength $off_path] ? $off_path : $critical}]
    set isolate_buffer [expr {[llength $off_path] ? "BUFx2_ASAP7_75t_SL" : "BUFx6f_ASAP7_75t_SL"}]
    if {![llength $loads]} {
      error "eco: $name has no load that a buffer can take"
    }

    set cells [list [sta::sta_to_db_inst [get_cells -of_objects $driver]]]
    foreach load $loads {
      lappend cells [sta::sta_to_db_inst [get_cells -of_objects [get_pins $load]]]
    }
    set held {}
    foreach inst $cells {
      if {[$inst isDoNotTouch]} {
        lappend held $inst
        $inst setDoNotTouch 0
      }
    }
    lassign [[lindex $cells 0] getLocation] x y
    insert_buffer -buffer_cell $isolate_buffer -net $name -load_pins $loads \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name eco_isolate_[incr isolated]
    foreach inst $held {
      $inst setDoNotTouch 1
    }
    puts [format "eco: net %s, %d of %d loads behind %s (%s), driver slack %.1f ps" $name [llength $loads] \
      [expr {[llength $off_path] + [llength $critical]}] $isolate_buffer [expr {[llength $off_path] ? "off-path" : "all critical"}] \
      [get_property $driver slack_max]]
  }
}
buffer_hold_endpoints $hold_margin_ps $setup_margin_ps

# ----------------------------------------------------------------------------
# Threshold swaps alone
# ----------------------------------------------------------------------------
# The repair's threshold swaps take the wires of the cell's nets while the
# incremental route is open (all 2,234 nets at 834 swaps), and without it
# the global router's callback crashes (signal 11 in addDirtyNet). A round
# of swaps alone therefore only lists its swaps here, each cell in its own
# size, and a second session with ECO_SWAP_LIST applies them to the start
# database. Any other change stops the stage.
if {$swap_only} {
  if {[llength $clock_nets]} {
    error "eco: a round of swaps alone moves no clock driver"
  }
  set swap_list [open $work/${to}_swaps.txt w]
  set swaps 0
  set sized_back 0
  dict for {name state} [cell_state] {
    if {![dict exists $before $name]} {
      error "eco: a round of swaps alone added $name"
    }
    lassign $state master location orient status pins
    lassign [dict get $before $name] old_master old_location old_orient old_status old_pins
    if {$location ne $old_location || $orient ne $old_orient || $pins ne $old_pins} {
      error "eco: a round of swaps alone moved or reconnected $name"
    }
    if {$master eq $old_master} {
      continue
    }
    regexp {^(.*)(_ASAP7_75t_(L|R|SL))$} $master -> size flavour
    regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $old_master -> old_size
    if {$size ne $old_size} {
      incr sized_back
    }
    if {"$old_size$flavour" ne $old_master} {
      puts $swap_list [list $name $old_size$flavour]
      incr swaps
    }
  }
  close $swap_list
  if {[dict size [cell_state]] != [dict size $before]} {
    error "eco: a round of swaps alone removed cells"
  }
  puts "eco: $swaps threshold swaps listed in $work/${to}_swaps.txt, $sized_back resized cells kept at their own size"
  exit
}

# ----------------------------------------------------------------------------
# Clock pin slew
# ----------------------------------------------------------------------------
# Only the leaf nets named for this revision are changed. A far leaf driver
# is moved to the middle of its sinks, because the wire to a distant
# cluster sets the slew there and a stronger driver does not (a BUFx24 on
# the slice's worst leaf left 59.5 ps against 60 ps at TT). The timer gives
# a pin's slew as the worst of the loaded corners, which is SS, so the pins
# listed here are only candidates for sign-off's limit at TT.
proc sink_slew {net} {
  set worst 0.0
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
  }
  return $worst
}

foreach pin [get_pins -quiet */CLK] {
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [lsearch -exact $clock_nets [get_full_name $net]] < 0} {
    set slew [get_property $pin slew_max_rise]
    if {$slew > $clock_slew_ps} {
      puts [format "eco: clock pin %s at %.1f ps (worst corner) is on no named leaf net" [get_full_name $pin] $slew]
    }
  }
}

# The database keeps the brackets of a name escaped, and the timer does not.
set moved_drivers {}
foreach name $clock_nets {
  set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    error "eco: $name is no clock net"
  }
  set driver {}
  set x 0
  set y 0
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      set box [[$iterm getInst] getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
      incr sinks
    }
  }
  if {$driver eq "" || !$sinks} {
    error "eco: $name has no driver or no sinks"
  }
  puts [format "eco: leaf %s slew %.1f ps (worst corner), driver %s moved to the sinks' middle" $name \
    [sink_slew [get_nets $name]] [$driver getName]]
  set master [$driver getMaster]
  $driver setLocation [expr {int($x / $sinks - [$master getWidth] / 2)}] [expr {int($y / $sinks - [$master getHeight] / 2)}]
  lappend moved_drivers [$driver getName]
}

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------
# Cells that the repair left as they were are locked, so that only new,
# resized and named cells move, and the wires of every other net stay valid.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED" || $name in $moved_drivers} {
    continue
  }
  if {[lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Changes
# ----------------------------------------------------------------------------
# A threshold swap keeps the footprint and the pins, so its nets keep their
# wires. Every other change takes the wires of the nets at its pins.
proc footprint {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} base
  return $base
}

set after [cell_state]
set changes [dict create added {} removed {} resized {} swapped {} moved {} reconnected {}]
set dirty [dict create]
dict for {name state} $after {
  lassign $state master location orient status pins
  if {![dict exists $before $name]} {
    dict lappend changes added $name
    foreach {pin net} $pins { dict set dirty $net 1 }
    continue
  }
  lassign [dict get $before $name] old_master old_location old_orient old_status old_pins
  set rewire 0
  if {$master ne $old_master} {
    if {[footprint $master] eq [footprint $old_master]} {
      dict lappend changes swapped $name
    } else {
      dict lappend changes resized $name
      set rewire 1
    }
  }
  if {$location ne $old_location || $orient ne $old_orient} {
    dict lappend changes moved $name
    set rewire 1
  }
  if {$pins ne $old_pins} {
    dict lappend changes reconnected $name
    foreach {pin net} $old_pins { dict set dirty $net 1 }
    set rewire 1
  }
  if {$rewire} {
    foreach {pin net} $pins { dict set dirty $net 1 }
  }
}
dict for {name state} $before {
  if {![dict exists $after $name]} {
    dict lappend changes removed $name
    foreach {pin net} [lindex $state 4] { dict set dirty $net 1 }
  }
}
dict for {kind names} $changes {
  puts [format "eco: %-12s %5d %s" $kind [llength $names] [lrange $names 0 9]]
}

# The router stops (DRT-1231) where it rips up an untouched net at a pin
# that has no access point, which happened at a flop's SE pin beside a new
# hold buffer. The signal nets of every cell that abuts a changed one, in
# its row or the rows above and below, are therefore rerouted too. Clock
# nets keep their wires.
set changed {}
foreach kind {added resized moved reconnected} {
  foreach name [dict get $changes $kind] {
    lappend changed [$block findInst $name]
  }
}
set rows [dict create]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend rows [expr {[$box yMin] / $row_height}] [list [$box xMin] [$box xMax] $inst]
}
set halo [expr {$row_height * 2}]

# ECO_NEIGHBOUR_NET_PINS, where set above 0, keeps the wires of neighbours'
# nets with more pins than that. A round with 437 changed cells rerouted the
# 59- to 88-pin scan-enable nets of the clock gates beside them, and the
# router then left 264 markers, many on those nets, through 60 passes.
set neighbour_net_pins 0
if {[info exists ::env(ECO_NEIGHBOUR_NET_PINS)] && $::env(ECO_NEIGHBOUR_NET_PINS) ne ""} {
  set neighbour_net_pins $::env(ECO_NEIGHBOUR_NET_PINS)
}
# ECO_KEEP_CLOCK_NEIGHBOURS set to 1 keeps the wires of neighbours' nets
# that run beside a clock wire, on the next track of its layer for 2 um or
# more. A 3-pin net rerouted away from a gated leaf net took 0.93 fF of
# coupling with it and moved the far flop's clock by 1.05 ps.
set keep_clock_neighbours [expr {[info exists ::env(ECO_KEEP_CLOCK_NEIGHBOURS)]
                                 && $::env(ECO_KEEP_CLOCK_NEIGHBOURS) eq "1"}]
set clock_run [expr {2 * [[ord::get_db_tech] getDbUnitsPerMicron]}]

proc wire_segments {net} {
  set segments {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $segments
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} {
        lappend segments [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $segments
}

# Clock wires of 2 um and more, in bins of 5 um
set clock_bin [expr {5 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
set clock_boxes [dict create]
set layer_pitch [dict create]
if {$keep_clock_neighbours} {
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      dict set layer_pitch [$layer getName] [$layer getPitch]
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach segment [wire_segments $net] {
      lassign $segment layer x_min y_min x_max y_max
      if {$x_max - $x_min < $clock_run && $y_max - $y_min < $clock_run} {
        continue
      }
      set reach [dict get $layer_pitch $layer]
      for {set bin_x [expr {($x_min - $reach) / $clock_bin}]} {$bin_x <= ($x_max + $reach) / $clock_bin} {incr bin_x} {
        for {set bin_y [expr {($y_min - $reach) / $clock_bin}]} {$bin_y <= ($y_max + $reach) / $clock_bin} {incr bin_y} {
          dict lappend clock_boxes "$layer $bin_x $bin_y" [lrange $segment 1 4]
        }
      }
    }
  }
  puts "eco: clock wires in [dict size $clock_boxes] bins"
}

# A segment is beside a clock wire where the two run side by side for at
# least the run length, at most one pitch apart from edge to edge.
proc beside_clock {net} {
  global clock_boxes clock_bin clock_run layer_pitch
  foreach segment [wire_segments $net] {
    lassign $segment layer x_min y_min x_max y_max
    if {![dict exists $layer_pitch $layer]} {
      continue
    }
    set pitch [dict get $layer_pitch $layer]
    for {set bin_x [expr {$x_min / $clock_bin}]} {$bin_x <= $x_max / $clock_bin} {incr bin_x} {
      for {set bin_y [expr {$y_min / $clock_bin}]} {$bin_y <= $y_max / $clock_bin} {incr bin_y} {
        if {![dict exists $clock_boxes "$layer $bin_x $bin_y"]} {
          continue
        }
        foreach box [dict get $clock_boxes "$layer $bin_x $bin_y"] {
          lassign $box clock_x_min clock_y_min clock_x_max clock_y_max
          set run_x [expr {min($x_max, $clock_x_max) - max($x_min, $clock_x_min)}]
          set run_y [expr {min($y_max, $clock_y_max) - max($y_min, $clock_y_min)}]
          if {($run_x >= $clock_run && -$run_y <= $pitch) || ($run_y >= $clock_run && -$run_x <= $pitch)} {
            return 1
          }
        }
      }
    }
  }
  return 0
}

set neighbours 0
set kept_nets [dict create]
foreach inst $changed {
  set box [$inst getBBox]
  set row [expr {[$box yMin] / $row_height}]
  foreach near_row [list [expr {$row - 1}] $row [expr {$row + 1}]] {
    if {![dict exists $rows $near_row]} {
      continue
    }
    foreach entry [dict get $rows $near_row] {
      lassign $entry x_min x_max near
      if {$x_max < [$box xMin] - $halo || $x_min > [$box xMax] + $halo} {
        continue
      }
      incr neighbours
      foreach iterm [$near getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}
            || ($neighbour_net_pins > 0 && [$net getITermCount] > $neighbour_net_pins)} {
          continue
        }
        set name [$net getName]
        if {[dict exists $dirty $name] || [dict exists $kept_nets $name]} {
          continue
        }
        if {$keep_clock_neighbours && [beside_clock $net]} {
          dict set kept_nets $name 1
        } else {
          dict set dirty $name 1
        }
      }
    }
  }
}
puts "eco: $neighbours cells beside the changed ones"
if {$keep_clock_neighbours} {
  puts "eco: [dict size $kept_nets] of their nets kept beside clock wires"
}

proc destroy_wires {names} {
  set count 0
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr count
  }
  return $count
}
puts "eco: [destroy_wires [dict keys $dirty]] nets to reroute"

# ECO_REROUTE_NETS names further nets that lose their wires ahead of the
# route, such as one on which the router stopped with DRT-1231 before.
if {[info exists ::env(ECO_REROUTE_NETS)] && $::env(ECO_REROUTE_NETS) ne ""} {
  puts "eco: [destroy_wires $::env(ECO_REROUTE_NETS)] named nets to reroute"
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Fill goes back ahead of the router, as in the route stage, so that the
# decaps' M1 is routed around. Gaps the ECO did not change get the same
# cells as before.
set fillers {}
foreach flavour {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers
global_connect
check_supplies 0

set fill_kept 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller] && [dict exists $fill_before [list [[$inst getMaster] getName] {*}[$inst getLocation]]]} {
    incr fill_kept
  }
}
puts "eco: $fill_kept of [dict size $fill_before] fill cells back in their places"

# ----------------------------------------------------------------------------
# Incremental route
# ----------------------------------------------------------------------------
# Nets that kept their wires are taken as routed, and the router's first
# passes route only the rest. Nothing may extract parasitics in this session
# before the router has run, because extraction rewrites every net's wire in
# memory without the router's patches, and the router then takes those
# wires for the real ones.
global_route -end_incremental -congestion_report_file $work/reports/${to}_congestion.rpt

# Should the router still stop on a pin without access, the nets it names
# lose their wires too and the route starts again.
set attempt 1
while {[catch {tee -variable route_log [list detailed_route \
          -output_drc           $work/reports/${to}_drc.rpt \
          -droute_end_iter      64 \
          -verbose              1]} message]} {
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
  if {![llength $pins] || $attempt == 3} {
    error "eco: detailed route stopped: $message"
  }
  set names {}
  foreach {match pin} $pins {
    set split [string last / $pin]
    set iterm [[$block findInst [string range $pin 0 [expr {$split - 1}]]] findITerm [string range $pin [expr {$split + 1}] end]]
    lappend names [[$iterm getNet] getName]
  }
  puts "eco: route attempt $attempt stopped on [llength $names] pins without access, nets [lsort -unique $names] rerouted"
  destroy_wires [lsort -unique $names]
  incr attempt
}

set markers [regexp -all {violation type} [read [set drc [open $work/reports/${to}_drc.rpt]]]]
close $drc
if {$markers} {
  error "eco: the router left $markers violations"
}

# Unrouted nets
# A net that the incremental route never took up has no wire, and the
# detailed route passes it by without a message.
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  error "eco: [llength $unrouted] nets left without wires: [lrange $unrouted 0 9]"
}

# ASAP7 has no antenna rules and no diode, so this must find nothing.
tee -variable antenna_log [list check_antennas -report_file $work/reports/${to}_antenna.rpt]
if {![regexp {Found (\d+) net violations} $antenna_log -> antenna_nets] || $antenna_nets} {
  error "eco: antenna check found violations or gave no count, and the kit has no diode to repair them"
}

global_connect
check_supplies 0

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------
# The database and DEF are written ahead of extraction, for the reason
# given above.
write_db $work/$to.odb
write_def $work/$to.def
write_verilog $work/$to.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $work/$to.spef
