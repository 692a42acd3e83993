# ============================================================================
# eco_shift.sdc : top level ECO constraints in scan shift mode
# ============================================================================

# Shift runs at the 10 ns scan period in both revisions. The reset and
# crossing bounds of the base file are a fixed 874 ps.
source constraints/salerno_vse/shift.sdc
