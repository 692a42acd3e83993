# ============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ============================================================================

set level $::env(LEVEL)
source flow/$level/setup.tcl
read_db $::env(ODB)

set block  [ord::get_db_block]
set die    [$block getDieArea]
set core   [$block getCoreArea]
set faults 0

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# Flush within two M4 tracks, the step that puts macro pins on their tracks.
proc flush {first second} {
  return [expr {abs([um [expr {$first - $second}]]) < 0.1}]
}

proc verdict {name ok detail} {
  global faults
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr faults
  }
}

proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

# The edge of the die that a pin lies on.
proc pin_edge {bterm} {
  global die
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {[$box yMin] <= [$die yMin]} { return bottom }
  if {[$box yMax] >= [$die yMax]} { return top }
  if {[$box xMin] <= [$die xMin]} { return left }
  if {[$box xMax] >= [$die xMax]} { return right }
  return inside
}

proc pin_x {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [um [expr {([$box xMin] + [$box xMax]) / 2}]]
}

# Ports matching a pattern that are not on the wanted edge, or not placed.
proc misplaced_pins {pattern edge} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match $pattern [$bterm getName]] || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {![llength [$bterm getBPins]] || [pin_edge $bterm] ne $edge} {
      lappend found [$bterm getName]
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# Limits of the level
# ----------------------------------------------------------------------------
set limits [read [open signoff/$level.limits.toml]]
if {![regexp {top_layer\s*=\s*"(M\d)"} $limits -> limit_layer] || ![regexp {top_supply_layer\s*=\s*"(M\d)"} $limits -> limit_supply]} {
  error "signoff/$level.limits.toml gives no routing layers"
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match *WELLTAP* [$master getType]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {($cell_area + $macro_area) / ([um [$core dx]] * [um [$core dy]])}]
set lowest [expr {[info exists start_utilization] ? $start_utilization - 0.01 : 0.0}]
verdict utilization [expr {$utilization >= $lowest && $utilization <= $max_utilization}] \
  [format "%.1f%% of the core, allowed %.1f%% to %.1f%%" [expr {100 * $utilization}] [expr {100 * $lowest}] [expr {100 * $max_utilization}]]

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# No row reaches into a macro's halo, and each pin channel between facing
# macros holds a soft blockage.
set halo [ord::microns_to_dbu [expr {$macro_halo - 0.01}]]
set intruding {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$row_box xMax] &&
        [$row_box yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$row_box yMax]} {
      lappend intruding "[$row getName] into [$inst getName]"
      break
    }
  }
}
verdict keep_out [expr {![llength $intruding]}] \
  [expr {[llength $intruding] ? [join [lrange $intruding 0 4] {, }] : "no row enters a macro halo"}]

# Members of a fence lie inside it.
set outside {}
set members 0
foreach region [$block getRegions] {
  set boxes [$region getBoundaries]
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      incr members
      set box [$inst getBBox]
      set inside 0
      foreach fence $boxes {
        if {[$box xMin] >= [$fence xMin] && [$box xMax] <= [$fence xMax] && [$box yMin] >= [$fence yMin] && [$box yMax] <= [$fence yMax]} {
          set inside 1
        }
      }
      if {!$inside} {
        lappend outside "[$inst getName] outside [$region getName]"
      }
    }
  }
}
if {[llength $outside]} {
  set detail "[llength $outside] cells, [join [lrange $outside 0 2] {, }]"
} elseif {$members} {
  set detail "$members cells inside their fences"
} else {
  set detail "no fences"
}
verdict fences [expr {![llength $outside]}] $detail

# ----------------------------------------------------------------------------
# Macro placement and orientation
# ----------------------------------------------------------------------------
# Facing pairs: the west macro mirrored so that its pins face east, the east
# macro with its pins facing west, both level, across one channel.
proc facing {west east} {
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  set channel [expr {[$east_box xMin] - [$west_box xMax]}]
  set pins_east [expr {[$west getOrient] in {MY R180}}]
  set pins_west [expr {[$east getOrient] in {R0 MX}}]
  return [expr {$pins_east && $pins_west && $channel > 0 && [flush [$west_box yMin] [$east_box yMin]]}]
}

set wrong {}
if {$level eq "slice"} {
  set banks {}
  foreach tile [macros_of fakeregfile_128x64] {
    regsub {_[ab](\.u_macro)$} [$tile getName] {\1} bank
    dict lappend banks $bank $tile
  }
  dict for {bank pair} $banks {
    lassign $pair first second
    if {[[$first getBBox] xMin] > [[$second getBBox] xMin]} {
      lassign [list $second $first] first second
    }
    if {[llength $pair] != 2 || ![facing $first $second]} {
      lappend wrong "$bank does not face across its channel"
    }
    if {![flush [[$first getBBox] yMax] [$core yMax]]} {
      lappend wrong "$bank is not flush with the edge away from the spine"
    }
  }
  set placed "[dict size $banks] banks"
} else {
  set lines [macros_of fakeram_256x128]
  foreach {west east} $lines {
    if {![facing $west $east]} {
      lappend wrong "[$west getName] and [$east getName] do not face across their channel"
    }
    set box [$west getBBox]
    if {![flush [$box yMin] [$core yMin]] && ![flush [$box yMax] [$core yMax]]} {
      lappend wrong "[$west getName] is flush with neither core edge"
    }
  }
  set rows {}
  foreach inst [macros_of slice] {
    set box [$inst getBBox]
    set orientation [$inst getOrient]
    if {[flush [$box yMin] [$core yMin]]} {
      set row south
      set spine_edge [$box yMax]
    } else {
      set row north
      set spine_edge [$box yMin]
    }
    if {($row eq "south" && $orientation ne "MX") || ($row eq "north" && $orientation ne "R0")} {
      lappend wrong "[$inst getName] is $orientation in the $row row"
    }
    dict lappend rows $row [list [$box xMin] [$box xMax] $spine_edge]
  }
  set south [lsort -integer -index 0 [dict get $rows south]]
  set north [lsort -integer -index 0 [dict get $rows north]]
  set spine [um [expr {[lindex $north 0 2] - [lindex $south 0 2]}]]
  if {abs($spine - $spine_width) > 0.01} {
    lappend wrong "the spine is $spine um wide"
  }
  foreach slice_row [list $south $north] {
    set channel [um [expr {[lindex $slice_row 1 0] - [lindex $slice_row 0 1]}]]
    if {$channel > 12.0 || $channel < 0} {
      lappend wrong "the channel between slices is $channel um"
    }
  }
  set placed "[expr {[llength $lines] / 2}] line-buffer pairs, 4 slices, spine $spine um"
}
verdict macro_orientation [expr {![llength $wrong]}] \
  [expr {[llength $wrong] ? [join $wrong {; }] : $placed}]

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------
set wrong {}
if {$level eq "slice"} {
  lappend wrong {*}[misplaced_pins * bottom]
  set middle [expr {[um [$die dx]] / 2}]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match bc_* $name] && [llength [$bterm getBPins]] && [pin_x $bterm] > $middle} {
      lappend wrong "$name east of the middle"
    }
    if {[string match dr_* $name] && [llength [$bterm getBPins]] && [pin_x $bterm] < $middle} {
      lappend wrong "$name west of the middle"
    }
  }
} else {
  lappend wrong {*}[misplaced_pins in_* left]
  foreach pattern {olink_clk olink_pix* olink_hsync olink_vsync olink_de} {
    lappend wrong {*}[misplaced_pins $pattern right]
  }
  foreach pattern {core_clk core_rst_n olink_rst_n scan_*} {
    lappend wrong {*}[misplaced_pins $pattern bottom]
  }
}
verdict pin_side [expr {![llength $wrong]}] \
  [expr {[llength $wrong] ? "[llength $wrong] pins: [join [lrange $wrong 0 5] {, }]" : "every pin is on its edge"}]

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set wrong {}
if {$max_route_layer ne $limit_layer} {
  lappend wrong "the flow routes to $max_route_layer, the limit is $limit_layer"
}
if {$supply_layer ne $limit_supply} {
  lappend wrong "the flow puts supply pins on $supply_layer, the limit is $limit_supply"
}
set top_level [[[[ord::get_db] getTech] findLayer $limit_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {[$layer getName] ne $limit_supply} {
          lappend wrong "[$bterm getName] has a pin on [$layer getName]"
        }
      } elseif {[$layer getRoutingLevel] > $top_level} {
        lappend wrong "[$bterm getName] has a pin on [$layer getName]"
      }
    }
  }
}
verdict routing_layers [expr {![llength $wrong]}] \
  [expr {[llength $wrong] ? [join [lrange [lsort -unique $wrong] 0 5] {; }] : "signals to $limit_layer, supply pins on $limit_supply"}]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Every register is a scan flop on the scan enable, and every chain runs from
# its scan input to its scan output through flops of its own clock alone,
# never ending on a synchronizer's first stage.
set plain {}
set loose {}
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
    continue
  }
  if {![string match SDFH* [$master getName]]} {
    lappend plain [$inst getName]
    continue
  }
  incr flops
  set enable [[$inst findITerm SE] getNet]
  if {$enable eq "NULL" || [llength [$enable getBTerms]] != 1 || [[lindex [$enable getBTerms] 0] getName] ne $scan_enable} {
    lappend loose [$inst getName]
  }
}
verdict scan_flops [expr {![llength $plain] && ![llength $loose]}] \
  "$flops scan flops, [llength $plain] plain flops, [llength $loose] off $scan_enable"

source flow/common/scan.tcl

# The load of a net that continues the chain: an SI pin or a block's scan
# input, buffers passed through.
proc chain_next {net} {
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    set inst [$iterm getInst]
    if {$pin eq "SI" || ([[$inst getMaster] isBlock] && [string match scan_in* $pin])} {
      return $iterm
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      return [chain_next [[$inst findITerm Y] getNet]]
    }
  }
  return NULL
}

set broken {}
set chained 0
foreach chain $scan_chains {
  lassign $chain in_port out_port clock
  set net [[$block findBTerm $in_port] getNet]
  set length 0
  set last ""
  while {$net ne "NULL" && $length < 100000} {
    if {$out_port in [lmap bterm [$net getBTerms] {$bterm getName}]} {
      break
    }
    set next [chain_next $net]
    if {$next eq "NULL"} {
      set net NULL
      break
    }
    set inst [$next getInst]
    if {[[$inst getMaster] isBlock]} {
      regsub {scan_in} [[$next getMTerm] getName] {scan_out} out_pin
      set net [[$inst findITerm $out_pin] getNet]
      continue
    }
    if {[clock_port_of [$inst findITerm CLK]] ne $clock} {
      lappend broken "$in_port passes [$inst getName] of another clock"
    }
    set last [$inst getName]
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  if {$net eq "NULL"} {
    lappend broken "$in_port does not reach $out_port"
  } elseif {[string match $scan_not_last $last]} {
    lappend broken "$in_port ends on $last"
  }
  incr chained $length
}
verdict scan_chains [expr {![llength $broken] && $chained == $flops}] \
  [expr {[llength $broken] ? [join [lrange $broken 0 4] {; }] : "[llength $scan_chains] chains hold $chained of $flops flops"}]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$faults} {
  puts "check_floorplan: $faults checks failed"
  exit 1
}
puts "check_floorplan: every check passed"
