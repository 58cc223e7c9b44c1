# deliberate test bug
# ============================================================================
# tile_pin_side.tcl
# Tile database with one pin on the wrong edge
# ============================================================================

# Moves chain_in_valid from the north edge to the west edge of a placed tile,
# which the floorplan check must reject.

read_db $::env(FAULT_DB)

set block  [ord::get_db_block]
set height [expr {double([[$block getDieArea] dy]) / [$block getDbUnitsPerMicron]}]

place_pin -pin_name chain_in_valid -layer M4 -location [list 0 [expr {$height / 2}]] \
  -pin_size {0.24 0.024} -force_to_die_boundary

write_db $::env(FAULT_OUT)
