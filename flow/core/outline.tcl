# ============================================================================
# outline.tcl
# Scan swap and core outline from cell and macro area
# ============================================================================

# Sourced before the floorplan is initialized, so that the outline counts
# the scan flops.
source [file join [file dirname [info script]] .. common scan_swap.tcl]

# The outline is a 1.2:1 rectangle at the specification's starting
# utilization, counted over the top's own cells, the tiles and the SRAMs.
set target_utilization [expr {$::env(TOP_UTILIZATION) / 100.0}]
set aspect_ratio       $::env(TOP_ASPECT_RATIO)
set core_margin        $::env(TOP_MARGIN)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Cell and macro area
# ----------------------------------------------------------------------------

set cell_area   0.0
set macro_area  0.0
set sram_height 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[$master getName] eq "fakeram7_256x256"} {
    set sram_height [expr {double([$master getHeight]) / $dbu}]
  }
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set site_width 0.054
set row_height 0.27

# Four weight macros stand in each spine column, flush with the core's
# north and south edges. Where the utilization target gives a shorter core,
# the spine sets the height and the utilization falls below the target.
set core_area   [expr {($cell_area + $macro_area) / $target_utilization}]
set core_height [expr {max(sqrt($core_area / $aspect_ratio), 4 * $sram_height)}]
set core_height [expr {ceil($core_height / ($row_height * 2)) * $row_height * 2}]
set die_height  [expr {$core_height + 2 * $core_margin}]

# The outline is the die, so the die takes the ratio and the core the rest.
set core_width  [expr {round(($die_height * $aspect_ratio - 2 * $core_margin) / ($site_width * 4)) * $site_width * 4}]
set die_width   [expr {$core_width + 2 * $core_margin}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_margin $core_margin \
                        [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]

# Kept on the block for the floorplan check, with the macros, since the
# specification's top utilization counts them.
odb::dbDoubleProperty_create $block start_cell_area_um2 [expr {$cell_area + $macro_area}]

puts [format "Core outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.1f%% (target %.0f%%, spine %.1f um)" \
        $cell_area $macro_area $core_width $core_height \
        [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
        [expr {100.0 * $target_utilization}] [expr {4 * $sram_height}]]
