# ============================================================================
# eco_shift.sdc : slice ECO constraints in scan shift mode
# ============================================================================

# Shift runs at the 10 ns scan period in both revisions.
source constraints/slice/shift.sdc
