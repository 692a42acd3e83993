# ============================================================================
# shift.sdc : top level constraints in scan shift mode
# ============================================================================

# Times are in ps and loads in fF, the units of the ASAP7 libraries.

# ----------------------------------------------------------------------------
# Scan clocks
# ----------------------------------------------------------------------------
# The tester drives both clock ports at the scan period.
create_clock -name core_clk  -period 10000.0 [get_ports core_clk]
create_clock -name olink_clk -period 10000.0 [get_ports olink_clk]

set_clock_uncertainty -setup 300.0 [get_clocks {core_clk olink_clk}]
set_clock_uncertainty -hold  8.0   [get_clocks {core_clk olink_clk}]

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
# Ports
# ----------------------------------------------------------------------------
# The tester drives and strobes every port at 30% of the scan period, the
# scan enable among them. Output-link ports and chain 7 belong to olink_clk.
source /opt/signoff/sdc.tcl
set core_edge   [at_mean_arrival core_clk]
set olink_edge  [at_mean_arrival olink_clk]
set port_budget 3000.0

set olink_inputs  [get_ports {scan_in[7]}]
set olink_outputs [get_ports {olink_pix0[*] olink_pix1[*] olink_hsync olink_vsync olink_de scan_out[7]}]
set core_inputs   [get_ports {in_data[*] in_valid in_sof in_eol in_cfg scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs  [get_ports {in_ready scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set_input_delay  {*}$core_edge  -max $port_budget $core_inputs
set_input_delay  {*}$core_edge  -min 0.0          $core_inputs
set_output_delay {*}$core_edge  -max $port_budget $core_outputs
set_output_delay {*}$core_edge  -min 0.0          $core_outputs
set_input_delay  {*}$olink_edge -max $port_budget $olink_inputs
set_input_delay  {*}$olink_edge -min 0.0          $olink_inputs
set_output_delay {*}$olink_edge -max $port_budget $olink_outputs
set_output_delay {*}$olink_edge -min 0.0          $olink_outputs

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
# The functional crossings stay bounded as in mode func. Chains never cross
# between the clocks, so no shift path is among them.
set core_registers  [all_registers -clock core_clk]
set olink_registers [all_registers -clock olink_clk]
set_max_delay 874.0 -ignore_clock_latency -from $core_registers  -to $olink_registers
set_max_delay 874.0 -ignore_clock_latency -from $olink_registers -to $core_registers
set_false_path -hold -from $core_registers  -to $olink_registers
set_false_path -hold -from $olink_registers -to $core_registers
