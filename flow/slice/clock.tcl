# ============================================================================
# clock.tcl : slice clock tree with tile macros on its leaves
# ============================================================================

# Clock nets are estimated on M5, where the tree runs, and not with the
# platform's average clock resistance, which is nearly three times higher.
set_wire_rc -clock -layer M5

# The tree builder would give the tile macros a tree of their own, clocked
# well before the flops. Their clock pins leave the net for the build and
# then join the leaf net of the nearest flop, so that their input hold needs
# few delay cells.
set macro_clocks [detach_macro_clocks core_clk]

clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size 24 \
  -apply_ndr none

attach_macro_clocks $macro_clocks
