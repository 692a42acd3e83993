# ============================================================================
# bad_floorplan.tcl : slice floorplan with a turned macro and moved pin
# ============================================================================

# check_floorplan must refuse this database. One tile macro turns its pins
# away from its partner, and one broadcast pin moves to the north edge.
read_db $::env(ODB)
set block [ord::get_db_block]

set tile [$block findInst u_tile_v0_b0_a.u_macro]
$tile setPlacementStatus PLACED
$tile setOrient R0
$tile setPlacementStatus FIRM

set die [$block getDieArea]
set pin [lindex [[$block findBTerm {bc_data[0]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer  [$box getTechLayer]
set left   [$box xMin]
set right  [$box xMax]
set height [expr {[$box yMax] - [$box yMin]}]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $left [expr {[$die yMax] - $height}] $right [$die yMax]

write_db $::env(OUT)
