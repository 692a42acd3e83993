# ============================================================================
# eco_func.sdc : top level ECO constraints in functional mode
# ============================================================================

# Times are in ps and loads in fF, the units of the ASAP7 libraries.

# The ECO revision differs from the base only in its periods. The link and
# scan budgets of the base file are shares of core_period and olink_period,
# and the setup uncertainty stays at the base figures. The reset and
# crossing bounds of the base file are a fixed 874 ps.
set core_period  841.8
set olink_period 3367.0
source constraints/salerno_vse/func.sdc
