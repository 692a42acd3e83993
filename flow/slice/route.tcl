# ============================================================================
# route.tcl : slice settings of the global route stage
# ============================================================================

# Extraction took up to 6 ps of hold from the global route's estimate, and
# flat timing at the top reads hold inside the slice 4 to 6 ps worse than
# the slice alone, so routed hold is repaired to 12 ps here.
set hold_margin_ps 12.0
