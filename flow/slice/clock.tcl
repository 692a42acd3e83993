# ============================================================================
# clock.tcl : slice clock tree with tile macros beside it
# ============================================================================

# Clock nets are estimated on M5, where the tree runs, and not with the
# platform's average clock resistance, which is nearly three times higher.
set_wire_rc -clock -layer M5

# Tile macros
# The tree builder would give the tile macros a tree of their own, clocked
# well before the flops. Their clock pins leave the net for the build and
# then get a buffer each, one level above the register tree's leaves.
set macro_clock_buffer BUFx6f_ASAP7_75t_L
set macro_clocks [detach_macro_clocks core_clk fake*]

# Leaf drivers
# 7,599 of the 8,351 flops sit behind the 105 clock gates, which drove up to
# 208 flops over 100 um. The tree builder then gave each gate a tree of its
# own and delayed the free branches to match, which spread the flops over
# 260 to 343 ps at SS. Every gate is now cloned into groups of at most 12
# flops, and the free flops get a buffer per group of 12, so each leaf
# driver loads about 10 fF of pins and a few um of wire.
clone_clock_gates     12 ICGx5_ASAP7_75t_L
buffer_free_registers core_clk 12 BUFx6f_ASAP7_75t_L
detailed_placement

# Register tree
# The tree is built on the port's net alone, with the gates and buffers
# above as its sinks, so their nets get no tree and no delay chain. Leaf
# buffers take at most 8 gate clock pins (2.3 fF each) within 30 um.
clock_tree_synthesis \
  -clk_nets core_clk \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 30 \
  -sink_clustering_buffer BUFx12f_ASAP7_75t_L \
  -apply_ndr none

# Early leaves
# Leaf buffers over 6 ps ahead of the mean take BUFx8, which adds about
# 10 ps at SS and keeps their output slew near 30 ps.
slow_early_leaves clkbuf_leaf_*_core_clk BUFx8_ASAP7_75t_L 6.0

# The macro buffers hang on the tree's third level, about 180 ps at SS and
# 55 ps ahead of the flops' mean. On the first level the write and read
# enables lost a further 40 ps of setup that the read data did not need.
attach_macro_clocks $macro_clocks clkbuf_3_*_core_clk
