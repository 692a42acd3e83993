# ============================================================================
# vt_mix.tcl : threshold flavour shares of a placed database
# ============================================================================

set odb $::env(ODB)
if {![file isfile $odb]} {
  error "no database '$odb'"
}
read_db $odb
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "$odb holds no design"
}

proc um2 {master} {
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# ----------------------------------------------------------------------------
# Count by flavour
# ----------------------------------------------------------------------------
# Standard cells only: macros, fill, decap and taps are left out.
set flavours {SL SLVT L LVT R RVT}
set count   [dict create SLVT 0 LVT 0 RVT 0]
set area    [dict create SLVT 0.0 LVT 0.0 RVT 0.0]
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(SL|L|R)$} $name -> suffix]} {
    dict lappend unknown $name [$inst getName]
    continue
  }
  set flavour [dict get $flavours $suffix]
  dict incr count $flavour
  dict set area $flavour [expr {[dict get $area $flavour] + [um2 $master]}]
}
if {[dict size $unknown]} {
  error "cells of no known threshold flavour: [join [lmap name [dict keys $unknown] {format {%s (%d)} $name [llength [dict get $unknown $name]]}] {, }]"
}

set cells [tcl::mathop::+ {*}[dict values $count]]
set total [tcl::mathop::+ {*}[dict values $area]]
if {$cells == 0} {
  error "$odb holds no standard cells"
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
puts [format "Threshold flavours of %s (%s)" [$block getName] $odb]
puts [format "%-8s %8s %8s %12s %8s" Flavour Cells Share "Area (um2)" Share]
foreach flavour {SLVT LVT RVT} {
  puts [format "%-8s %8d %7.1f%% %12.1f %7.1f%%" $flavour [dict get $count $flavour] \
    [expr {100.0 * [dict get $count $flavour] / $cells}] [dict get $area $flavour] \
    [expr {100.0 * [dict get $area $flavour] / $total}]]
}
puts [format "%-8s %8d %8s %12.1f" Total $cells "" $total]

puts [format "summary: vt-mix %s SLVT %.2f%% of %d cells and %.1f%% of %.1f um2" [$block getName] \
  [expr {100.0 * [dict get $count SLVT] / $cells}] $cells [expr {100.0 * [dict get $area SLVT] / $total}] $total]
