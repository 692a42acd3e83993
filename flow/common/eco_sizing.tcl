# ============================================================================
# eco_sizing.tcl : cell sizes chosen on sign-off parasitics
# ============================================================================

set corners {SS FF}
source flow/common/setup.tcl

set from      $::env(ECO_FROM)
set margin_ps $::env(ECO_SETUP_MARGIN)
set hold_ps   $::env(ECO_HOLD_MARGIN)
set list_file $::env(ECO_RESIZE_LIST)

read_db $work/$from.odb
foreach corner $corners {
  read_spef -corner $corner $::env(ECO_SIGNOFF)/parasitics/$corner.spef
}
set clock_tree_built 1

tee -variable messages [list read_sdc $::env(ECO_FUNC_SDC)]
if {[regexp -line {^.*(?:not found|matches no|no valid).*$} $messages unmatched]} {
  error "eco_sizing: $::env(ECO_FUNC_SDC) matches nothing: $unmatched"
}

# ----------------------------------------------------------------------------
# Candidate sizes
# ----------------------------------------------------------------------------
# A stage may take any SLVT size of its own function that the flow places.
# The timer's dont_use property does not follow set_dont_use, so the
# flow's patterns are matched here. Cells of the frozen clock tree and the
# macros are never sized.
proc family {master} {
  if {[regexp {^(.*)x([0-9p]+f?)_ASAP7_75t_(L|R|SL)$} $master -> base size]} {
    return $base
  }
  return ""
}

set sizes [dict create]
foreach cell [get_lib_cells -quiet */*_ASAP7_75t_SL] {
  set name [get_name $cell]
  set allowed 1
  foreach pattern $place_dont_use {
    if {[string match $pattern $name]} {
      set allowed 0
    }
  }
  if {!$allowed} {
    continue
  }
  set base [family $name]
  if {$base ne "" && ![dict exists $sizes $base $name]} {
    dict set sizes $base $name 1
  }
}

set clock_cells [dict create]
foreach net [get_nets -hierarchical *] {
  if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==output"] {
      dict set clock_cells [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
}

# Clock arrivals
# A larger flop loads its leaf net, which moves the other sinks of the
# frozen tree. Each clock pin's arrival at the start is kept, and a flop's
# size stands only while every other pin of its clock net stays within
# ECO_ARRIVAL_LIMIT of it, so that the routed revision keeps within the
# revision's limit.
set arrival_limit_ps $::env(ECO_ARRIVAL_LIMIT)
set registers [dict create]
foreach cell [all_registers] {
  dict set registers [get_full_name $cell] 1
}

set start_arrival [dict create]
foreach net [get_nets -hierarchical *] {
  if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
    foreach pin [get_pins -quiet -of_objects $net] {
      dict set start_arrival [get_full_name $pin] [get_property $pin arrival_max_rise]
    }
  }
}

proc clock_pins_kept {inst} {
  global registers start_arrival arrival_limit_ps original
  if {![dict exists $registers [get_full_name $inst]]} {
    return 1
  }
  set net [get_nets -of_objects [get_pins -of_objects $inst -filter "is_clock==1"]]
  foreach pin [get_pins -of_objects $net] {
    set owner [get_cells -of_objects $pin]
    if {$owner eq $inst || [dict exists $original [[sta::sta_to_db_inst $owner] getName]]} {
      continue
    }
    set start [dict get $start_arrival [get_full_name $pin]]
    if {abs([get_property $pin arrival_max_rise] - $start) > $arrival_limit_ps} {
      return 0
    }
  }
  return 1
}

proc candidates {inst} {
  global sizes clock_cells
  set name [get_full_name $inst]
  if {[dict exists $clock_cells $name] || [[sta::sta_to_db_inst $inst] isBlock]} {
    return {}
  }
  set master [get_name [get_lib_cells -of_objects $inst]]
  set base [family $master]
  if {$base eq "" || ![dict exists $sizes $base]} {
    return {}
  }
  return [lsearch -all -inline -not -exact [dict keys [dict get $sizes $base]] $master]
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
# Setup is judged against the margin, so that a path already above zero
# still counts until it reaches it, and hold at both corners against the
# hold margin or the start's own figure, whichever is lower.
proc shortfall {} {
  global margin_ps
  set sum 0.0
  foreach path_end [find_timing_paths -path_delay max -slack_max $margin_ps -group_path_count 100000 -endpoint_path_count 1] {
    set sum [expr {$sum + $margin_ps - [sta::time_sta_ui [$path_end slack]]}]
  }
  return $sum
}

proc hold_worst {} {
  return [expr {min([worst_slack -min -corner SS], [worst_slack -min -corner FF])}]
}

set start_wns   [worst_slack -max -corner SS]
set start_tns   [total_negative_slack -max -corner SS]
set start_short [shortfall]
set hold_floor  [expr {min($hold_ps, [hold_worst])}]
puts [format "eco_sizing: %s at SS, wns %.1f ps tns %.1f ps, shortfall to %.1f ps %.1f ps, hold %.1f ps" \
  $from $start_wns $start_tns $margin_ps $start_short [hold_worst]]

# ----------------------------------------------------------------------------
# Sizing along the paths
# ----------------------------------------------------------------------------
# Each endpoint under the margin, worst first, has the stages of its worst
# path tried at every size. A size stays only where it lowers the total
# shortfall by at least 0.1 ps without worsening the worst setup slack or
# taking hold below its floor. replace_cell keeps the extracted networks of
# the nets at the pins, so the wire delays stay sign-off's.
proc resize {inst master} {
  set db_inst [sta::sta_to_db_inst $inst]
  set held [$db_inst isDoNotTouch]
  $db_inst setDoNotTouch 0
  replace_cell $inst [lindex [get_lib_cells */$master] 0]
  $db_inst setDoNotTouch $held
}

set original [dict create]
set best_short $start_short
for {set pass 1} {$pass <= 3} {incr pass} {
  set kept 0

  # The paths are read in full first, since a resize invalidates them.
  set stages [dict create]
  foreach path_end [find_timing_paths -path_delay max -slack_max $margin_ps -group_path_count 100000 -endpoint_path_count 1] {
    foreach pin_ref [[$path_end path] pins] {
      if {![$pin_ref is_top_level_port]} {
        set inst [get_cells -of_objects $pin_ref]
        dict set stages [get_full_name $inst] $inst
      }
    }
  }
  puts "eco_sizing: pass $pass, [dict size $stages] stages on paths under $margin_ps ps"

  dict for {name inst} $stages {
    set current [get_name [get_lib_cells -of_objects $inst]]
    set choice $current
    set wns_now [worst_slack -max -corner SS]
    foreach master [candidates $inst] {
      resize $inst $master
      set short [shortfall]
      if {$short < $best_short - 0.1 && [worst_slack -max -corner SS] >= $wns_now - 0.05
          && [hold_worst] >= $hold_floor && [clock_pins_kept $inst]} {
        set best_short $short
        set choice $master
      }
      resize $inst $current
    }
    if {$choice ne $current} {
      resize $inst $choice
      set db_name [[sta::sta_to_db_inst $inst] getName]
      if {![dict exists $original $db_name]} {
        dict set original $db_name [list $inst $current]
      }
      incr kept
      puts [format "eco_sizing: pass %d %s %s -> %s, shortfall %.1f ps, wns %.1f ps" \
        $pass $name $current $choice $best_short [worst_slack -max -corner SS]]
    }
  }
  puts "eco_sizing: pass $pass kept $kept sizes"
  if {!$kept} {
    break
  }
}

# ----------------------------------------------------------------------------
# List
# ----------------------------------------------------------------------------
# A cell sized back to its own master is left out.
set out [open $list_file w]
set listed 0
foreach name [lsort [dict keys $original]] {
  lassign [dict get $original $name] inst first
  set master [get_name [get_lib_cells -of_objects $inst]]
  if {$master ne $first} {
    puts $out [list $name $master]
    incr listed
  }
}
close $out
puts [format "eco_sizing: %d cells listed in %s, wns %.1f -> %.1f ps, tns %.1f -> %.1f ps, hold %.1f ps" \
  $listed $list_file $start_wns [worst_slack -max -corner SS] $start_tns [total_negative_slack -max -corner SS] [hold_worst]]
