# ============================================================================
# flat_func.sdc : slice exceptions of mode func, named from the top
# ============================================================================

# The top's SDC names the scan inputs of its own flops and the slices' pins,
# which are no endpoints once the slices are flat. The slice's own SDC takes
# every scan input in the slice out of mode func, and this does the same
# across all slices.
set slice_scan_data [get_pins -quiet -hierarchical */SI]
if {[llength $slice_scan_data]} {
  set_false_path -to $slice_scan_data
}
