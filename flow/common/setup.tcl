# ============================================================================
# setup.tcl : libraries, corners and parasitics for every stage
# ============================================================================

set level    $::env(LEVEL)
set work     build/$level
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/$level/setup.tcl

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
# Placement repairs setup at the slow corner alone. The clock tree stage adds
# the fast corner for hold.
if {![info exists corners]} {
  set corners {SS}
}
set corner_role [dict create SS slow TT typical FF fast]

proc liberty_files {corner} {
  global platform flavours
  set files {}
  foreach flavour $flavours {
    foreach {part release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
      lappend files $platform/lib/NLDM/asap7sc7p5t_${part}_${flavour}_${corner}_nldm_$release
    }
  }
  return $files
}

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $flavours {
  set tag [string map {LVT L RVT R SLVT SL} $flavour]
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform/lef/$master.lef
}
# The ECO revision's top rounds read the revision's slice views, whose
# files carry the prefix rev_ (BLOCK_VIEW_PREFIX).
set block_view_prefix [expr {[info exists ::env(BLOCK_VIEW_PREFIX)] ? $::env(BLOCK_VIEW_PREFIX) : ""}]
foreach block $hard_blocks {
  read_lef build/$block/${block_view_prefix}$block.lef
}

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------
source $platform/liberty_suppressions.tcl

# The macros ship a typical view only. It is read at every corner, and the
# SDC derates it by 10%.
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set corner_args [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  foreach file [liberty_files $corner] {
    read_liberty {*}$corner_args $file
  }
  foreach master $macro_masters {
    read_liberty {*}$corner_args $platform/lib/NLDM/$master.lib
  }
  foreach block $hard_blocks {
    read_liberty {*}$corner_args build/$block/${block_view_prefix}${block}_[dict get $corner_role $corner].lib
  }
}

# ----------------------------------------------------------------------------
# Parasitics and cell choice
# ----------------------------------------------------------------------------
proc set_flow_parasitics {} {
  global platform
  source $platform/setRC.tcl
}

proc set_flow_dont_use {} {
  global place_dont_use
  set_dont_use [get_lib_cells $place_dont_use]
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# An SDC command that matches nothing only warns in OpenSTA, so the reading
# is captured and any such warning stops the stage.
proc read_constraints {mode} {
  global level work
  set file constraints/$level/$mode.sdc
  tee -variable messages [list read_sdc $file]
  set unmatched [regexp -all -line -inline {^.*(?:not found|matches no|no valid).*$} $messages]
  if {[llength $unmatched]} {
    error "$file: [llength $unmatched] commands match nothing:\n[join $unmatched \n]"
  }
}
