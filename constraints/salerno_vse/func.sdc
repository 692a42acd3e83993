# ============================================================================
# func.sdc : top level constraints in functional mode
# ============================================================================

# Times are in ps and loads in fF, the units of the ASAP7 libraries.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
if {![info exists core_period]} {
  set core_period 874.0
}
if {![info exists olink_period]} {
  set olink_period 3496.0
}
create_clock -name core_clk  -period $core_period  [get_ports core_clk]
create_clock -name olink_clk -period $olink_period [get_ports olink_clk]

# Setup uncertainty is 3% of each base period and stays so at the ECO periods.
set_clock_uncertainty -setup 26.2  [get_clocks core_clk]
set_clock_uncertainty -setup 104.9 [get_clocks olink_clk]
set_clock_uncertainty -hold  8.0   [get_clocks {core_clk olink_clk}]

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

# The line-buffer macros have a typical view only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# ----------------------------------------------------------------------------
# Input link
# ----------------------------------------------------------------------------
# The link crosses the die on repeaters, so the outside takes 65% of the
# period and every input goes straight into a register at its pin.
source /opt/signoff/sdc.tcl
set core_edge   [at_mean_arrival core_clk]
set link_budget [expr {0.65 * $core_period}]

set link_inputs [get_ports {in_data[*] in_valid in_sof in_eol in_cfg}]
set_input_delay  {*}$core_edge -max $link_budget $link_inputs
set_input_delay  {*}$core_edge -min 0.0          $link_inputs
set_output_delay {*}$core_edge -max $link_budget [get_ports in_ready]
set_output_delay {*}$core_edge -min 0.0          [get_ports in_ready]

# ----------------------------------------------------------------------------
# Output link
# ----------------------------------------------------------------------------
set olink_edge   [at_mean_arrival olink_clk]
set olink_budget [expr {0.40 * $olink_period}]

set olink_outputs [get_ports {olink_pix0[*] olink_pix1[*] olink_hsync olink_vsync olink_de}]
set_output_delay {*}$olink_edge -max $olink_budget $olink_outputs
set_output_delay {*}$olink_edge -min 0.0           $olink_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# Chains 0 to 6 run on core_clk and chain 7 on olink_clk.
set core_scan_in   [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set core_scan_time [expr {0.3 * $core_period}]
set_input_delay  {*}$core_edge -max $core_scan_time $core_scan_in
set_input_delay  {*}$core_edge -min 0.0             $core_scan_in
set_output_delay {*}$core_edge -max $core_scan_time $core_scan_out
set_output_delay {*}$core_edge -min 0.0             $core_scan_out

set olink_scan_time [expr {0.3 * $olink_period}]
set_input_delay  {*}$olink_edge -max $olink_scan_time [get_ports {scan_in[7]}]
set_input_delay  {*}$olink_edge -min 0.0              [get_ports {scan_in[7]}]
set_output_delay {*}$olink_edge -max $olink_scan_time [get_ports {scan_out[7]}]
set_output_delay {*}$olink_edge -min 0.0              [get_ports {scan_out[7]}]

# ----------------------------------------------------------------------------
# Scan data inputs
# ----------------------------------------------------------------------------
# scan_en is 0 in this mode, so no flop and no slice captures its scan
# input, and the chains are timed in mode shift. The floorplan check
# (scan_flops) shows that the SE pin of every scan flop is on the scan_en
# net. A netlist from before scan replacement has no such input, and the
# exception is then left out.
set scan_data [concat [get_pins -quiet */SI] [get_pins -quiet {u_slice*/scan_in[*]}]]
if {[llength [get_pins -quiet */SI]]} {
  set_false_path -to $scan_data
}

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# Both resets are asserted asynchronously and reach only their synchronizers.
# Each is bounded by one core period from its pin, and hold is not checked
# because the first stage may take either value.
set_max_delay 874.0 -ignore_clock_latency -from [get_ports {core_rst_n olink_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n olink_rst_n}]

# ----------------------------------------------------------------------------
# Crossings between core_clk and olink_clk
# ----------------------------------------------------------------------------
# The clocks are asynchronous. The only register paths between them are the
# output FIFO's Gray pointers and words, the configuration and flush
# handshakes and the reset synchronizers, each read through a synchronizer or
# under a synchronized enable. They are bounded by one core period without
# clock latency, and their hold is not checked.
set core_registers  [all_registers -clock core_clk]
set olink_registers [all_registers -clock olink_clk]
set_max_delay 874.0 -ignore_clock_latency -from $core_registers  -to $olink_registers
set_max_delay 874.0 -ignore_clock_latency -from $olink_registers -to $core_registers
set_false_path -hold -from $core_registers  -to $olink_registers
set_false_path -hold -from $olink_registers -to $core_registers
