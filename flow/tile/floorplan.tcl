# ============================================================================
# floorplan.tcl
# Scan swap and tile outline from cell area
# ============================================================================

# Sourced before the floorplan is initialized, so that the outline is sized
# from the cell area after the scan swap.
source [file join [file dirname [info script]] .. common scan_swap.tcl]

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Cell area
# ----------------------------------------------------------------------------

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
}

# Kept on the block for the floorplan check.
odb::dbDoubleProperty_create $block start_cell_area_um2 $cell_area

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# A square core at the starting utilization, on the site grid.
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width  [expr {double([$site getWidth]) / $units}]
set row_height  [expr {double([$site getHeight]) / $units}]
set core_target [expr {$cell_area * 100.0 / $::env(TILE_UTILIZATION)}]

set core_width  [expr {ceil(sqrt($core_target) / $site_width) * $site_width}]
set core_height [expr {ceil($core_target / $core_width / $row_height) * $row_height}]
set margin      $::env(TILE_MARGIN)

set die_width  [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
                        [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
unset -nocomplain ::env(CORE_UTILIZATION)

puts [format "Tile outline: cell area %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
        $cell_area $core_width $core_height $die_width $die_height \
        [expr {100.0 * $cell_area / ($core_width * $core_height)}]]
