# ============================================================================
# view.sdc : top level clocks for its timing views
# ============================================================================

# Times are in ps and loads in fF, the units of the ASAP7 libraries.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# The view leaves out port drivers, uncertainty and derates, which the chip
# applies to it, so that no arc counts them twice. The base periods serve
# the ECO revision as well, because no arc of a view depends on them.
create_clock -name core_clk  -period 874.0  [get_ports core_clk]
create_clock -name olink_clk -period 3496.0 [get_ports olink_clk]
set_clock_groups -asynchronous -group core_clk -group olink_clk

set_load 5.0 [all_outputs]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# The view is the functional one, with the scan muxes in capture and no
# check on the scan inputs. The slice views carry no arc on their own scan
# inputs, so only the top's flops need the exception.
set_case_analysis 0 [get_ports scan_en]
set_false_path -to [get_pins */SI]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# Both resets reach only their synchronizers, whose first stage may take
# either value, so the view keeps their setup arcs and drops the hold arcs.
set_false_path -hold -from [get_ports {core_rst_n olink_rst_n}]
