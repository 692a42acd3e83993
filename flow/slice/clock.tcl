# ============================================================================
# clock.tcl : slice clock tree with tile macros beside it
# ============================================================================

# Clock nets are estimated on M5, where the tree runs, and not with the
# platform's average clock resistance, which is nearly three times higher.
set_wire_rc -clock -layer M5

# The tree builder would give the tile macros a tree of their own, clocked
# well before the flops. Their clock pins leave the net for the build and
# then get a buffer each, one level above the register tree's leaves.
set macro_clock_buffer BUFx6f_ASAP7_75t_L
set macro_clocks [detach_macro_clocks core_clk fake*]

clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size 24 \
  -apply_ndr none

# The macro buffers hang on the clock gates' first level, so the macros are
# clocked ahead of the flops. Their read paths gain, and their inputs' hold
# needs fewer delay cells.
attach_macro_clocks $macro_clocks clkbuf_1_*__f_core_clk
