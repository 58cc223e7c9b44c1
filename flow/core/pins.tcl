# ============================================================================
# pins.tcl
# Port sides from the data flow
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set center_x  [expr {$die_width / 2.0}]

# Links
set_io_pin_constraint -region left:*  -pin_names [get_ports {fwd_in_* grad_out_*}]
set_io_pin_constraint -region right:* -pin_names [get_ports {fwd_out_* grad_in_*}]

# Update port under the stash and the spine, APB to its east
set update_span 120.0
set_io_pin_constraint -pin_names [get_ports {upd_in_* upd_out_*}] \
  -region [format "bottom:%.2f-%.2f" [expr {$center_x - $update_span}] [expr {$center_x + $update_span}]]
set_io_pin_constraint -pin_names [get_ports {apb_*}] \
  -region [format "bottom:%.2f-%.2f" [expr {$center_x + $update_span}] [expr {$die_width - 5.0}]]

# Clocks, resets and test on the north edge. Each tile column's eight
# chains enter and leave above that column.
set tile_columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dfc_tile"} {
    set box [$inst getBBox]
    dict set tile_columns [$box xMin] [$box xMax]
  }
}
set column 0
foreach column_x0 [lsort -integer [dict keys $tile_columns]] {
  set column_x1 [dict get $tile_columns $column_x0]
  set chains {}
  for {set k 0} {$k < 8} {incr k} {
    lappend chains "scan_in\[[expr {8 * $column + $k}]\]" "scan_out\[[expr {8 * $column + $k}]\]"
  }
  set_io_pin_constraint -pin_names [get_ports $chains] \
    -region [format "top:%.2f-%.2f" [expr {$column_x0 / double($dbu)}] [expr {$column_x1 / double($dbu)}]]
  incr column
}
set control {clk rst_n pclk presetn scan_en test_mode}
for {set chain 32} {$chain <= 40} {incr chain} {
  lappend control "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set_io_pin_constraint -pin_names [get_ports $control] \
  -region [format "top:%.2f-%.2f" [expr {$center_x - 60.0}] [expr {$center_x + 60.0}]]
