# ============================================================================
# setup.tcl : slice settings by stage of the flow
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set design_top        slice
set macro_masters     {fakeregfile_128x64}
set black_boxes       $macro_masters
set hard_blocks       {}
set kept_units        {}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# LVT comes first, so flops and clock buffers are LVT. ABC aims at the ECO
# period, so that the frozen netlist already holds the margin the ECO needs.
set flavours          {LVT RVT SLVT}
set dont_use          {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set synth_period_ps   841.8
set abc_driver        BUFx2_ASAP7_75t_L
set abc_load_ff       3.898
set tie_high          {TIEHIx1_ASAP7_75t_L H}
set tie_low           {TIELOx1_ASAP7_75t_L L}
set port_buffer       {BUFx2_ASAP7_75t_L A Y}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# 52.5% keeps the outline of the RTL freeze, which the die area goals of both
# levels hold, around the netlist of the reset and reload mends (52.7% of the
# core in the floorplan's own count)
set start_utilization 0.525
set aspect_ratio      [expr {86.0 / 128.0}]
set core_margin       1.08
set macro_halo        1.08
set channel_width     6.48
set supply_layer      M6

# ----------------------------------------------------------------------------
# Placement and repair
# ----------------------------------------------------------------------------
# The resizer may size scan flops, never turn them back into plain ones.
set place_dont_use    {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFHQN* DFFLQ* SDFL*}
set place_density     0.68
set setup_margin_ps   33.0
set max_utilization   0.72

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set min_route_layer   M2
set max_route_layer   M6
set min_clock_layer   M4

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_enable       scan_en
set scan_chains {
  {scan_in[0] scan_out[0] core_clk {}}
  {scan_in[1] scan_out[1] core_clk {}}
}
set scan_not_last     *first_stage*
