# ============================================================================
# eco_func.sdc : slice ECO constraints in functional mode
# ============================================================================

# Times are in ps and loads in fF, the units of the ASAP7 libraries.

# The ECO revision differs from the base only in its period. Every port
# budget of the base file is a share of core_period, and the setup
# uncertainty stays at the base figure.
set core_period 841.8
source constraints/slice/func.sdc
