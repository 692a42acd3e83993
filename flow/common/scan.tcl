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
