# ============================================================================
# setup.tcl : top level settings by stage of the flow
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set design_top        salerno_vse
set macro_masters     {fakeram_256x128}
set hard_blocks       {slice}
set black_boxes       {fakeram_256x128 fakeregfile_128x64 slice}
set kept_units        {reset_tree in_fmt cfg_dec layer_split bcast view_ilv}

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
set aspect_ratio      0.5
set core_margin       2.16
set spine_width       12.0
set slice_channel     6.0
set east_width        36.0
set macro_halo        1.08
set channel_width     8.64
set supply_layer      M9

# ----------------------------------------------------------------------------
# Placement and repair
# ----------------------------------------------------------------------------
# The resizer may size scan flops, never turn them back into plain ones.
set place_dont_use    {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFHQN* DFFLQ* SDFL*}
set place_density     0.60
set setup_margin_ps   33.0

# The slices and line buffers alone cover three quarters of the core, so the
# limit on cell area counts them in.
set max_utilization   0.90

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set min_route_layer   M2
set max_route_layer   M7
set min_clock_layer   M4

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Chains 0 to 6 hold the core flops of the top and run on through the slice
# chains, two slice chains on chain 6. Chain 7 holds the output-link flops.
set scan_enable       scan_en
set scan_chains {
  {scan_in[0] scan_out[0] core_clk  {u_slice0 0}}
  {scan_in[1] scan_out[1] core_clk  {u_slice0 1}}
  {scan_in[2] scan_out[2] core_clk  {u_slice1 0}}
  {scan_in[3] scan_out[3] core_clk  {u_slice1 1}}
  {scan_in[4] scan_out[4] core_clk  {u_slice2 0}}
  {scan_in[5] scan_out[5] core_clk  {u_slice2 1}}
  {scan_in[6] scan_out[6] core_clk  {u_slice3 0 u_slice3 1}}
  {scan_in[7] scan_out[7] olink_clk {}}
}
set scan_not_last     *first_stage*
