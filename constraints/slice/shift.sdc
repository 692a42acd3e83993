# ============================================================================
# shift.sdc : slice constraints in scan shift mode
# ============================================================================

# Times are in ps and loads in fF, the units of the ASAP7 libraries.

# ----------------------------------------------------------------------------
# Scan clock
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 10000.0 [get_ports core_clk]

set_clock_uncertainty -setup 300.0 [get_clocks core_clk]
set_clock_uncertainty -hold  8.0   [get_clocks core_clk]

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
# Ports
# ----------------------------------------------------------------------------
# The tester drives and strobes every port at 30% of the scan period, the
# scan enable among them.
source /opt/signoff/sdc.tcl
set clock_edge  [at_mean_arrival core_clk]
set port_budget 3000.0

set slice_inputs  [all_inputs -no_clocks]
set slice_outputs [all_outputs]

set_input_delay  {*}$clock_edge -max $port_budget $slice_inputs
set_input_delay  {*}$clock_edge -min 0.0          $slice_inputs
set_output_delay {*}$clock_edge -max $port_budget $slice_outputs
set_output_delay {*}$clock_edge -min 0.0          $slice_outputs
