# ============================================================================
# func.sdc : slice constraints in functional mode
# ============================================================================

# Times are in ps and loads in fF, the units of the ASAP7 libraries.

# ----------------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------------
if {![info exists core_period]} {
  set core_period 874.0
}
create_clock -name core_clk -period $core_period [get_ports core_clk]

# Setup uncertainty is 3% of the base period and stays so at the ECO period.
set_clock_uncertainty -setup 26.2 [get_clocks core_clk]
set_clock_uncertainty -hold  8.0  [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Shift is timed in its own mode, so the scan muxes stay in capture here.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drive, load and derates
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5.0 [all_outputs]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The tile macros have a typical view only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# ----------------------------------------------------------------------------
# Broadcast and drain ports
# ----------------------------------------------------------------------------
# Every port is registered at both ends, and each side has half the period.
source /opt/signoff/sdc.tcl
set clock_edge  [at_mean_arrival core_clk]
set port_budget [expr {0.5 * $core_period}]

set slice_inputs  [get_ports {rst_n slice_id[*] bc_valid bc_data[*] dr_credit}]
set slice_outputs [get_ports {bc_credit dr_valid dr_data[*] dr_tag[*]}]

set_input_delay  {*}$clock_edge -max $port_budget $slice_inputs
set_input_delay  {*}$clock_edge -min 0.0          $slice_inputs
set_output_delay {*}$clock_edge -max $port_budget $slice_outputs
set_output_delay {*}$clock_edge -min 0.0          $slice_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
set scan_budget [expr {0.3 * $core_period}]

set_input_delay  {*}$clock_edge -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay  {*}$clock_edge -min 0.0          [get_ports {scan_in[*]}]
set_output_delay {*}$clock_edge -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$clock_edge -min 0.0          [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Scan data inputs
# ----------------------------------------------------------------------------
# scan_en is 0 in this mode, so no flop captures its scan input, and the
# chains are timed in mode shift. The floorplan check (scan_flops) shows
# that the SE pin of every scan flop is on the scan_en net. A netlist from
# before scan replacement has no such input, and the exception is then left
# out.
if {[llength [get_pins -quiet */SI]]} {
  set_false_path -to [get_pins */SI]
}
