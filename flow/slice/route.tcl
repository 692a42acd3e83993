# ============================================================================
# route.tcl : slice settings of the global route stage
# ============================================================================

# Extraction took 6.4 ps of hold from the global route's estimate (12.2 ps
# to 5.8 ps at FF), and flat timing at the top reads hold inside the slice
# 4 to 6 ps worse than the slice alone, so routed hold is repaired to 16 ps.
set hold_margin_ps 16.0
