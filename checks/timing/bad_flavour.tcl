# ============================================================================
# bad_flavour.tcl : database with a cell of no threshold flavour
# ============================================================================

# A copy of a database with one placed core cell whose master carries no
# flavour suffix, which vt_mix.tcl must refuse.
read_db $::env(ODB)
set block [ord::get_db_block]
set lib   [lindex [[ord::get_db] getLibs] 0]
set model [[ord::get_db] findMaster INVx1_ASAP7_75t_R]

set master [odb::dbMaster_create $lib INVx1_ASAP7_75t]
$master setType CORE
$master setWidth [$model getWidth]
$master setHeight [$model getHeight]
$master setFrozen

set inst [odb::dbInst_create $block $master bad_flavour]
$inst setLocation [[$block getCoreArea] xMin] [[$block getCoreArea] yMin]
$inst setPlacementStatus PLACED

write_db $::env(OUT)
