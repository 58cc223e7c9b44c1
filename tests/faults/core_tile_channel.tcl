# deliberate test bug
# ============================================================================
# core_tile_channel.tcl
# Top database with one tile channel too wide
# ============================================================================

# Moves tile 7 (west outer column, bottom row) 5 um further west, which opens
# its channel to tile 5 from about 10 um to about 15 um. The floorplan check
# must reject it.

read_db $::env(FAULT_DB)

set block [ord::get_db_block]
set tile  [$block findInst u_tile_7]
# The floorplan fixes the tiles, so the status is lifted for the move.
lassign [$tile getLocation] x y
set status [$tile getPlacementStatus]
$tile setPlacementStatus PLACED
$tile setLocation [expr {$x - 5 * [$block getDbUnitsPerMicron]}] $y
$tile setPlacementStatus $status

write_db $::env(FAULT_OUT)
