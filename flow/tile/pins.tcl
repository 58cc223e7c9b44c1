# ============================================================================
# pins.tcl
# Tile pins placed by interface
# ============================================================================

# The tile sits west of the spine, and the top mirrors it east of the spine,
# so every spine input is on the east edge. The result chain and the scan
# chains run north to south through a column of tiles, so chain_in and
# scan_in are on the north edge and chain_out and scan_out right below them
# on the south edge, where the next tile's inputs lie.

set block  [ord::get_db_block]
set units  [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set width  [expr {double([$die dx]) / $units}]
set height [expr {double([$die dy]) / $units}]
set margin $::env(TILE_MARGIN)

proc bus {name from to} {
  set step [expr {$from > $to ? -1 : 1}]
  set bits {}
  for {set i $from} {$i != $to + $step} {incr i $step} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# ----------------------------------------------------------------------------
# East edge, spine inputs on M4, north to south
# ----------------------------------------------------------------------------

# Lanes 3 and 2 feed the upper result flit, which is loaded at the north end
# of the chain, so their weights enter in the north half.
set east [concat \
  [bus weight 63 48] [bus weight 47 32] \
  {hold op_valid op_first op_last} [bus operand 15 0] \
  {clk rst scan_en test_mode} \
  [bus weight 31 16] [bus weight 15 0]]

set pitch [expr {($height - 2 * $margin) / [llength $east]}]
set y     [expr {$height - $margin - $pitch / 2}]
foreach pin $east {
  place_pin -pin_name $pin -layer M4 -location [list $width $y] \
    -pin_size {0.24 0.024} -force_to_die_boundary
  set y [expr {$y - $pitch}]
}

# ----------------------------------------------------------------------------
# North and south edges, chains on M5, west to east
# ----------------------------------------------------------------------------

# Scan bit k sits near the middle of the k-th eighth of the edge, where its
# chain's flops are collected.
set chain_in  [concat chain_in_valid [bus chain_in_data 0 31]]
set chain_out [concat chain_out_valid [bus chain_out_data 0 31]]
set north {}
set south {}
for {set k 0} {$k < 8} {incr k} {
  lappend north {*}[lrange $chain_in  [expr {4 * $k}] [expr {4 * $k + 1}]] "scan_in\[$k\]"
  lappend south {*}[lrange $chain_out [expr {4 * $k}] [expr {4 * $k + 1}]] "scan_out\[$k\]"
  lappend north {*}[lrange $chain_in  [expr {4 * $k + 2}] [expr {4 * $k + 3}]]
  lappend south {*}[lrange $chain_out [expr {4 * $k + 2}] [expr {4 * $k + 3}]]
}
lappend north [lindex $chain_in end]
lappend south [lindex $chain_out end]

set pitch [expr {($width - 2 * $margin) / [llength $north]}]
set x     [expr {$margin + $pitch / 2}]
foreach top_pin $north bottom_pin $south {
  place_pin -pin_name $top_pin -layer M5 -location [list $x $height] \
    -pin_size {0.024 0.24} -force_to_die_boundary
  place_pin -pin_name $bottom_pin -layer M5 -location [list $x 0] \
    -pin_size {0.024 0.24} -force_to_die_boundary
  set x [expr {$x + $pitch}]
}

# ----------------------------------------------------------------------------
# Every signal pin placed
# ----------------------------------------------------------------------------

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 905 "Tile pin [$bterm getName] has no place in pins.tcl"
  }
}
