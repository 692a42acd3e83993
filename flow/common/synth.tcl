# ============================================================================
# synth.tcl : Yosys synthesis of one level to ASAP7 cells
# ============================================================================

yosys -import

set level $::env(LEVEL)
set work  build/$level
source flow/$level/setup.tcl

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
set lib_dir   $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set cell_libs {}
foreach flavour $flavours {
  foreach {part release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    lappend cell_libs $lib_dir/asap7sc7p5t_${part}_${flavour}_SS_nldm_$release
  }
}
set flop_lib $lib_dir/asap7sc7p5t_SEQ_[lindex $flavours 0]_SS_nldm_220123.lib

set liberty_args {}
foreach lib $cell_libs {
  lappend liberty_args -liberty $lib
}

set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

foreach lib $cell_libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
# Kit macros among the black boxes need their cells declared, even those
# that only a hard block instantiates.
foreach module $black_boxes {
  if {[file exists $lib_dir/$module.lib]} {
    read_liberty -overwrite -lib $lib_dir/$module.lib
  }
}

# ----------------------------------------------------------------------------
# RTL
# ----------------------------------------------------------------------------
set slang_args [list --top $design_top --ignore-assertions]
foreach module $black_boxes {
  lappend slang_args --blackboxed-module $module
}
if {[llength $kept_units]} {
  lappend slang_args --keep-hierarchy
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $design_top

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------
# Kept units stay whole through mapping and are flattened last, so that each
# of their cells carries the unit's name for floorplan regions. The front
# end names each instance's module after its path (view_ilv$salerno_vse.u_ilv).
foreach module $kept_units {
  setattr -mod -set keep_hierarchy 1 "${module}\$*"
}
synth -top $design_top -flatten -run :fine
synth -top $design_top -run fine:check -noabc
opt -purge

# Registers take the names of the signals they hold, so that reports, scan
# order and equivalence proofs can find them.
splitnets
yosys rename -wire {t:$_*DFF*}

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

set constr [open $work/abc.constr w]
puts $constr "set_driving_cell $abc_driver"
puts $constr "set_load $abc_load_ff"
close $constr

abc -D $synth_period_ps -script $::env(FLOW_HOME)/scripts/abc_speed.script \
  -constr $work/abc.constr {*}$liberty_args {*}$dont_use_args

setundef -zero
foreach module $kept_units {
  yosys rename -enumerate -pattern cell_% "${module}\$*/c:*"
}
setattr -mod -unset keep_hierarchy
flatten
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$port_buffer

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
tee -o $work/reports/synth_check.txt check -mapped
tee -o $work/reports/synth_stat.txt stat {*}$liberty_args
write_verilog -noexpr -noattr -nohex -nodec $work/synth.v

# The black box of a hard block keeps the parameters of its RTL body, which
# the RTL never overrides and which the OpenROAD netlist reader refuses, so
# they are dropped from its instances.
set stream [open $work/synth.v]
set netlist [read $stream]
close $stream
set pattern [format {\n  (%s) #\((?:\n    \.[^\n]*)*\n  \) } [join $black_boxes |]]
regsub -all $pattern $netlist "\n  \\1 " netlist
set stream [open $work/synth.v w]
puts -nonewline $stream $netlist
close $stream
