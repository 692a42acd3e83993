# ============================================================================
# view.sdc : slice clock for its timing view at the top
# ============================================================================

# Times are in ps and loads in fF, the units of the ASAP7 libraries.

# The view leaves out port drivers, uncertainty and derates, which the top
# applies to it, so that no arc counts them twice.
create_clock -name core_clk -period 874.0 [get_ports core_clk]
set_load 5.0 [all_outputs]

# The view is the functional one, with the scan muxes in capture and no
# check on the scan inputs.
set_case_analysis 0 [get_ports scan_en]
set_false_path -to [get_pins */SI]
