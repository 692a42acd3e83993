# ============================================================================
# bad_touched.tcl : copy with a moved macro and a resized clock buffer
# ============================================================================

read_db $::env(ODB)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Macro one row up
# ----------------------------------------------------------------------------
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y + 270}]
    $inst setPlacementStatus FIRM
    puts "bad: macro [$inst getName] moved up by 0.27 um"
    break
  }
}

# ----------------------------------------------------------------------------
# Root clock buffer one size up
# ----------------------------------------------------------------------------
set buffer [$block findInst clkbuf_0_core_clk]
set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
if {$buffer eq "NULL" || $master eq "NULL"} {
  error "bad: no root clock buffer or no BUFx16f master"
}
$buffer swapMaster $master
puts "bad: [$buffer getName] resized to [$master getName]"

write_db $::env(OUT)
