# ============================================================================
# scan.tcl : scan flop replacement and chain stitching by odb
# ============================================================================

# ----------------------------------------------------------------------------
# Replacement
# ----------------------------------------------------------------------------
# Every DFFHQN becomes the SDFH of the same drive and flavour. Both keep the
# state inverted behind QN, so the functional connections carry over as they
# are. SE joins the scan enable port, and SI waits for the stitching.
proc replace_scan_flops {enable_port} {
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set enable_term [$block findBTerm $enable_port]
  if {$enable_term eq "NULL"} {
    error "scan: the design has no port $enable_port"
  }
  set enable [$enable_term getNet]
  if {$enable eq "NULL"} {
    set enable [odb::dbNet_create $block $enable_port]
    $enable_term connect $enable
  }

  set count 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size flavour]} {
      continue
    }
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable
    incr count
  }

  set left [llength [non_scan_flops]]
  if {$left} {
    error "scan: $left flops have no scan twin"
  }
  puts "scan: $count flops replaced by SDFH"
}

proc non_scan_flops {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} {
      continue
    }
    if {![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
      lappend found [$inst getName]
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------
# The clock port behind a clock pin, through clock gates and buffers. Before
# the tree these are the only cells on a clock net.
proc clock_port_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
# Each chain is {scan_in port, scan_out port, clock port, block chains}, the
# last a list of instance and chain number pairs that the chain runs through
# after its own flops. The flops of one clock are cut into vertical strips,
# one a chain, and each strip is walked in rows that alternate direction. A
# synchronizer's first stage must never end a chain, so such a flop is moved
# to the head of its chain.
proc stitch_scan_chains {chains not_last} {
  set block [ord::get_db_block]

  set by_clock {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set clock [clock_port_of [$inst findITerm CLK]]
    if {$clock eq ""} {
      error "scan: [$inst getName] has a clock that reaches no port"
    }
    lassign [$inst getLocation] x y
    dict lappend by_clock $clock [list $x $y $inst]
  }

  set chains_of {}
  foreach chain $chains {
    dict lappend chains_of [lindex $chain 2] $chain
  }
  foreach clock [dict keys $by_clock] {
    if {![dict exists $chains_of $clock]} {
      error "scan: no chain is given for the flops of $clock"
    }
  }

  set row_height [ord::microns_to_dbu 5.4]
  dict for {clock own} $chains_of {
    set flops  [lsort -integer -index 0 [dict get $by_clock $clock]]
    set count  [llength $own]
    set length [expr {([llength $flops] + $count - 1) / $count}]
    for {set index 0} {$index < $count} {incr index} {
      set strip [lrange $flops [expr {$index * $length}] [expr {($index + 1) * $length - 1}]]
      set order {}
      foreach flop [lsort -integer -index 1 $strip] {
        lassign $flop x y inst
        lappend order [list [expr {$y / $row_height}] $x $inst]
      }
      set walk {}
      foreach entry [lsort -integer -index 1 $order] {
        lassign $entry row x inst
        dict lappend walk $row [list $x $inst]
      }
      set ordered {}
      foreach row [lsort -integer [dict keys $walk]] {
        set line [lsort -integer -index 0 [dict get $walk $row]]
        if {$row % 2} {
          set line [lreverse $line]
        }
        foreach entry $line {
          lappend ordered [lindex $entry 1]
        }
      }
      if {[llength $ordered] && [string match $not_last [[lindex $ordered end] getName]]} {
        set ordered [linsert [lrange $ordered 0 end-1] 0 [lindex $ordered end]]
      }
      connect_chain [lindex $own $index] $ordered
    }
  }
}

proc connect_chain {chain flops} {
  lassign $chain in_port out_port clock segments
  set block [ord::get_db_block]
  set in_term  [$block findBTerm $in_port]
  set out_term [$block findBTerm $out_port]
  if {$in_term eq "NULL" || $out_term eq "NULL"} {
    error "scan: the design has no port $in_port or $out_port"
  }

  set previous [$in_term getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block $in_port]
    $in_term connect $previous
  }
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$flop getName]_scan]
      $output connect $previous
    }
  }

  # A chain runs on through the chains of hard blocks, whose scan inputs the
  # RTL ties low and whose scan outputs it leaves open.
  foreach {name index} $segments {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "scan: the design has no instance $name"
    }
    set input [$inst findITerm "scan_in\[$index\]"]
    set tied [$input getNet]
    $input disconnect
    release_tie $tied
    $input connect $previous
    set output [$inst findITerm "scan_out\[$index\]"]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block ${name}_scan_out_$index]
      $output connect $previous
    }
  }

  # The RTL ties the scan output low.
  set tied [$out_term getNet]
  if {$tied ne "NULL"} {
    $out_term disconnect
    release_tie $tied
  }
  $out_term connect $previous
  puts "scan: chain $in_port to $out_port on $clock holds [llength $flops] flops and [expr {[llength $segments] / 2}] block chains"
}

# ----------------------------------------------------------------------------
# Order by clock leaf
# ----------------------------------------------------------------------------
# Once the tree is built, the flops of each run between fixed points (ports
# and block chains) are put in the order of the tree's leaves, so that a
# shift link crosses between branches only where one leaf ends. Each run
# keeps its flops and its first and last flop, so no chain gains a
# synchronizer at its end. Links whose two flops sit on different leaf nets
# are counted before and after.
proc order_scan_chains {chains} {
  set block [ord::get_db_block]
  set cross_before 0
  set cross_after  0
  set flops 0
  foreach chain $chains {
    lassign $chain in_port out_port
    set links [trace_scan_chain $in_port $out_port]
    foreach run [scan_runs $links] {
      incr flops [llength $run]
      incr cross_before [leaf_crossings $run]
      if {[llength $run] < 4} {
        incr cross_after [leaf_crossings $run]
        continue
      }
      set ordered [order_by_leaf $run]
      relink_scan_run $ordered
      incr cross_after [leaf_crossings $ordered]
    }
  }
  puts "scan: $flops flops reordered by clock leaf, links across leaves $cross_before before and $cross_after after"
}

# The chain from its scan input to its scan output, as a list of flops and
# of {block instance index} pairs, traced back from the output through
# buffers.
proc trace_scan_chain {in_port out_port} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $out_port] getNet]
  set links {}
  for {set count 0} {$count < 1000000} {incr count} {
    set driver [scan_driver $net]
    if {$driver eq "port"} {
      if {[[lindex [$net getBTerms] 0] getName] ne $in_port} {
        error "scan: the chain to $out_port starts at [[lindex [$net getBTerms] 0] getName], not $in_port"
      }
      return $links
    }
    set inst [$driver getInst]
    set pin  [[$driver getMTerm] getName]
    set master [$inst getMaster]
    if {[$master isBlock] && [regexp {^scan_out\[(\d+)\]$} $pin -> index]} {
      set links [linsert $links 0 [list $inst $index]]
      set net [[$inst findITerm "scan_in\[$index\]"] getNet]
    } elseif {[string match SDFH* [$master getName]] && $pin eq "QN"} {
      set links [linsert $links 0 $inst]
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(BUF|HB)} [$master getName]]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "scan: the chain to $out_port passes [$inst getName]/$pin of [$master getName]"
    }
  }
  error "scan: the chain to $out_port does not end"
}

proc scan_driver {net} {
  if {$net eq "NULL"} {
    error "scan: a chain has an open link"
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return port
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "scan: net [$net getName] of a chain has no driver"
}

# Runs of flops between ports and block chains
proc scan_runs {links} {
  set runs {}
  set run {}
  foreach link $links {
    if {[llength $link] == 2} {
      lappend runs $run
      set run {}
    } else {
      lappend run $link
    }
  }
  lappend runs $run
  return [lmap run $runs {expr {[llength $run] ? $run : [continue]}}]
}

proc leaf_net {flop} {
  return [[$flop findITerm CLK] getNet]
}

proc leaf_crossings {run} {
  set count 0
  for {set index 1} {$index < [llength $run]} {incr index} {
    if {[leaf_net [lindex $run $index]] ne [leaf_net [lindex $run $index-1]]} {
      incr count
    }
  }
  return $count
}

# Clock cells from the root down to the leaf net
proc leaf_ancestors {net} {
  set ancestors {}
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set ancestors [linsert $ancestors 0 [$inst getName]]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $ancestors
}

proc flop_place {flop} {
  lassign [[$flop findITerm CLK] getAvgXY] found x y
  return [list $x $y]
}

proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Leaves are visited depth first through the tree, and the branches under
# one node from the nearest onwards. The leaves of the run's first and last
# flop go first and last.
proc order_by_leaf {run} {
  set first [lindex $run 0]
  set last  [lindex $run end]
  set by_leaf [dict create]
  foreach flop [lrange $run 1 end-1] {
    dict lappend by_leaf [[leaf_net $flop] getName] $flop
  }
  set leaves {}
  dict for {name members} $by_leaf {
    set xs [lmap flop $members {lindex [flop_place $flop] 0}]
    set ys [lmap flop $members {lindex [flop_place $flop] 1}]
    set centre [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    set path [leaf_ancestors [leaf_net [lindex $members 0]]]
    lappend leaves [list [concat $path [list $name]] $centre $members]
  }

  set sequence [visit_leaves $leaves 0 [flop_place $first]]
  set head_leaf [[leaf_net $first] getName]
  set tail_leaf [[leaf_net $last] getName]
  set head {}
  set tail {}
  set middle {}
  foreach leaf $sequence {
    set name [lindex [lindex $leaf 0] end]
    if {$name eq $head_leaf} {
      lappend head $leaf
    } elseif {$name eq $tail_leaf} {
      lappend tail $leaf
    } else {
      lappend middle $leaf
    }
  }

  set ordered [list $first]
  set position [flop_place $first]
  foreach leaf [concat $head $middle $tail] {
    set members [lindex $leaf 2]
    while {[llength $members]} {
      set best 0
      set distance inf
      for {set index 0} {$index < [llength $members]} {incr index} {
        set here [manhattan $position [flop_place [lindex $members $index]]]
        if {$here < $distance} {
          set distance $here
          set best $index
        }
      }
      set flop [lindex $members $best]
      set members [lreplace $members $best $best]
      lappend ordered $flop
      set position [flop_place $flop]
    }
  }
  lappend ordered $last
  return $ordered
}

proc visit_leaves {leaves depth position} {
  if {[llength $leaves] <= 1} {
    return $leaves
  }
  set groups [dict create]
  foreach leaf $leaves {
    set path [lindex $leaf 0]
    set key [lindex $path [expr {min($depth, [llength $path] - 1)}]]
    dict lappend groups $key $leaf
  }
  if {[dict size $groups] == 1} {
    return [visit_leaves $leaves [expr {$depth + 1}] $position]
  }
  set sequence {}
  while {[dict size $groups]} {
    set best ""
    set distance inf
    dict for {key members} $groups {
      set xs [lmap leaf $members {lindex [lindex $leaf 1] 0}]
      set ys [lmap leaf $members {lindex [lindex $leaf 1] 1}]
      set centre [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
      set here [manhattan $position $centre]
      if {$here < $distance} {
        set distance $here
        set best $key
      }
    }
    set visited [visit_leaves [dict get $groups $best] [expr {$depth + 1}] $position]
    set sequence [concat $sequence $visited]
    set position [lindex [lindex $visited end] 1]
    dict unset groups $best
  }
  return $sequence
}

# Each flop after the first takes its scan input from the flop before it.
# Buffers left driving nothing on the old links go.
proc relink_scan_run {flops} {
  set old {}
  set previous [lindex $flops 0]
  foreach flop [lrange $flops 1 end] {
    set input [$flop findITerm SI]
    set net [[$previous findITerm QN] getNet]
    if {[$input getNet] ne $net} {
      lappend old [$input getNet]
      $input disconnect
      $input connect $net
    }
    set previous $flop
  }
  foreach net $old {
    release_scan_net $net
  }
}

proc release_scan_net {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads]} {
    return
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      release_scan_net $input
      return
    }
  }
}

# A tie net left with its tie cell alone goes, and the cell with it.
# Synthesis puts a port buffer behind the tie of a scan output, and that
# buffer goes too, or the old net keeps the port's name and the netlist
# drives the port twice.
proc release_tie {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1} {
    set driver [[lindex $iterms 0] getInst]
    set master [[$driver getMaster] getName]
    if {[string match TIE* $master]} {
      odb::dbInst_destroy $driver
    } elseif {[string match BUF* $master] && [[lindex $iterms 0] isOutputSignal]} {
      set input [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      release_tie $input
    }
  }
  if {![llength [$net getITerms]]} {
    odb::dbNet_destroy $net
  }
}
