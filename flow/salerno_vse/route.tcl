# ============================================================================
# route.tcl : top settings of the global route stage
# ============================================================================

# Extraction took about 10 ps of hold from the global route's estimate at
# the line buffers' write inputs (+5.4 ps to -4.5 ps at FF), so routed hold
# is repaired to 16 ps, as in the slice.
set hold_margin_ps  16.0

# The output FIFO's scan links came out of extraction at 342 ps against the
# 320 ps slew limit, so routed slew is repaired with a margin.
set slew_margin_pct 15
