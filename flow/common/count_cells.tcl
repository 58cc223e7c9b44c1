# ============================================================================
# count_cells.tcl
# Cell, flop and area count of a database
# ============================================================================

read_db $::env(COUNT_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

set counts [dict create all 0 buffers 0 ties 0 inverters 0 flops 0 scan_flops 0 clock_gates 0 physical 0]
set area 0.0
set flop_area 0.0

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    dict incr counts physical
    continue
  }
  dict incr counts all
  set area [expr {$area + $cell_area}]
  switch -regexp -- $name {
    {^(BUF|HB)}    { dict incr counts buffers }
    {^TIE}         { dict incr counts ties }
    {^INV}         { dict incr counts inverters }
    {^ICG}         { dict incr counts clock_gates }
    {^SDF}         { dict incr counts scan_flops
                     set flop_area [expr {$flop_area + $cell_area}] }
    {^(DFF|DHL|DLL)} { dict incr counts flops
                     set flop_area [expr {$flop_area + $cell_area}] }
  }
}

set logic [expr {[dict get $counts all] - [dict get $counts buffers] - [dict get $counts ties]}]
puts [format "%-28s %10d" "cells"                    [dict get $counts all]]
puts [format "%-28s %10d" "logic cells (no buf, tie)" $logic]
puts [format "%-28s %10d" "buffers"                  [dict get $counts buffers]]
puts [format "%-28s %10d" "inverters"                [dict get $counts inverters]]
puts [format "%-28s %10d" "flops"                    [dict get $counts flops]]
puts [format "%-28s %10d" "scan flops"               [dict get $counts scan_flops]]
puts [format "%-28s %10d" "clock gates"              [dict get $counts clock_gates]]
puts [format "%-28s %10d" "tap and filler cells"     [dict get $counts physical]]
puts [format "%-28s %10.1f" "cell area um2"          $area]
puts [format "%-28s %10.1f" "flop area um2"          $flop_area]
