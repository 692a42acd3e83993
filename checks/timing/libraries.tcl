# ============================================================================
# libraries.tcl : Liberty files of one corner, for sta and openroad
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7

# Corner names are the Liberty stems (SS, TT, FF).
proc cell_libraries {corner} {
  global platform
  set files {}
  foreach flavour {LVT RVT SLVT} {
    foreach {part release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
      lappend files $platform/lib/NLDM/asap7sc7p5t_${part}_${flavour}_${corner}_nldm_$release
    }
  }
  return $files
}

# The SRAM macros ship a typical view only, which is read at every corner.
proc macro_libraries {} {
  global platform
  return [list $platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeregfile_128x64.lib]
}

proc read_corner_libraries {corner} {
  suppress_msg 1212
  foreach file [concat [cell_libraries $corner] [macro_libraries]] {
    if {![file exists $file]} {
      error "no Liberty file $file"
    }
    read_liberty $file
  }
}
