# ============================================================================
# scan.tcl
# Top chains by location and tile column chain ends
# ============================================================================

source [file join [file dirname [info script]] .. common scan_stitch.tcl]

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Tile column chains
# ----------------------------------------------------------------------------

# The RTL joins the eight chains of the tiles in each column north to south
# and ties scan_out low. Column c (0 to 3, west to east) leaves its row-3
# tile as scan_out[8c+k], which is connected here in place of the tie through
# a buffer at the tile's pin. The tile's Liberty gives its outputs no slew
# limit, so without the buffer the 340 um run to the north edge is never
# repaired.
set drive_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set columns [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dfc_tile"} {
    lassign [$inst getLocation] x y
    dict lappend columns $x [list $inst $y]
  }
}

set column 0
foreach x [lsort -integer [dict keys $columns]] {
  set bottom [lindex [lsort -integer -index 1 [dict get $columns $x]] 0 0]
  for {set k 0} {$k < 8} {incr k} {
    set bit      [expr {8 * $column + $k}]
    set port     [$block findBTerm "scan_out\[$bit\]"]
    set tile_out [$bottom findITerm "scan_out\[$k\]"]
    set chain    [$tile_out getNet]
    if {$chain eq "NULL"} {
      set chain [odb::dbNet_create $block "[$bottom getName]_scan_out_$k"]
      $tile_out connect $chain
    }

    set drive [odb::dbInst_create $block $drive_master "scan_out_${bit}_drive"]
    lassign [$tile_out getAvgXY] found pin_x pin_y
    $drive setLocation $pin_x $pin_y
    $drive setPlacementStatus PLACED
    set port_net [odb::dbNet_create $block "scan_out_${bit}_net"]
    [$drive findITerm A] connect $chain
    [$drive findITerm Y] connect $port_net

    # Remove the tie and its port buffer once nothing else reads them.
    set tied [$port getNet]
    $port disconnect
    $port connect $port_net
    while {$tied ne "NULL" && [llength [$tied getBTerms]] == 0
           && [llength [lmap term [$tied getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]] == 0} {
      set driver_term [lindex [$tied getITerms] 0]
      odb::dbNet_destroy $tied
      set tied "NULL"
      if {$driver_term ne ""} {
        set driver [$driver_term getInst]
        set source [$driver findITerm A]
        if {$source ne "NULL" && [$source getNet] ne "NULL"} {
          set tied [$source getNet]
        }
        odb::dbInst_destroy $driver
      }
    }
  }
  puts "Scan chains [expr {8 * $column}] to [expr {8 * $column + 7}] leave tile [$bottom getName]"
  incr column
}
