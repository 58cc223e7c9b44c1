# ============================================================================
# halo_vias.tcl
# Supply straps extended over the rails at the tile halos
# ============================================================================

# pdngen cuts the core's M5 straps at each tile's 2 um halo, and drops a via
# whose cut crosses the halo's edge, even by 17 nm. Two rails of each supply
# (VDD at y = 61.83 um, VSS at y = 117.18 um, both sides of the spine) then
# had no via between the long straps of the channels, 59 to 65 um apart, and
# carried the worst drop of the top (core_signoff_2, runs/core_eco_1.rst).
# Each strap that ends one rail short of such a rail is extended over it,
# with a copy of the via stack on its last rail. On a database that has
# them, no strap changes.
#
# The floorplan stage calls the procedure after pdngen (post_pdn.tcl); the
# ECO stage calls the procedure on databases built before that, and routes
# again the nets near the shapes that it returns.

proc extend_halo_straps {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set rail_pitch [expr {round(0.54 * $dbu)}]
  set via_half   [expr {round(0.023 * $dbu)}]
  set new_shapes {}
  foreach net_name {VDD VSS} {
    set rails [dict create]
    set vias  [dict create]
    set fills [dict create]
    set straps {}
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          dict lappend vias [join [$box getViaXY] ,] $box
          continue
        }
        set layer [[$box getTechLayer] getName]
        if {$layer eq "M2" && [$box getWireShapeType] eq "FOLLOWPIN"} {
          dict lappend rails [expr {([$box yMin] + [$box yMax]) / 2}] [list [$box xMin] [$box xMax]]
        } elseif {$layer eq "M3" && [$box getWireShapeType] eq "DRCFILL"} {
          dict lappend fills [expr {([$box xMin] + [$box xMax]) / 2}],[expr {([$box yMin] + [$box yMax]) / 2}] $box
        } elseif {$layer eq "M5" && [$box getDX] == round(0.12 * $dbu)} {
          lappend straps [list $swire $box]
        }
      }
    }

    set extended 0
    foreach strap $straps {
      lassign $strap swire box
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      foreach end {top bottom} {
        if {$end eq "top"} {
          set last [expr {[$box yMax] - $via_half}]
          set next [expr {$last + $rail_pitch}]
        } else {
          set last [expr {[$box yMin] + $via_half}]
          set next [expr {$last - $rail_pitch}]
        }
        if {![dict exists $vias $x,$last] || [dict exists $vias $x,$next] || ![dict exists $rails $next]} {
          continue
        }
        set spans 0
        foreach span [dict get $rails $next] {
          if {[lindex $span 0] <= [$box xMin] && [lindex $span 1] >= [$box xMax]} {
            set spans 1
          }
        }
        set stack [dict get $vias $x,$last]
        if {!$spans || [llength $stack] != 3} {
          continue
        }

        set shift [expr {$next - $last}]
        foreach via $stack {
          lassign [$via getViaXY] via_x via_y
          odb::dbSBox_create $swire [$via getBlockVia] $via_x [expr {$via_y + $shift}] STRIPE
        }
        if {[dict exists $fills $x,$last]} {
          foreach fill [dict get $fills $x,$last] {
            odb::dbSBox_create $swire [$fill getTechLayer] [$fill xMin] [expr {[$fill yMin] + $shift}] \
              [$fill xMax] [expr {[$fill yMax] + $shift}] DRCFILL
          }
        }
        if {$end eq "top"} {
          odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [$box yMax] \
            [$box xMax] [expr {$next + $via_half}] STRIPE
        } else {
          odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [expr {$next - $via_half}] \
            [$box xMax] [$box yMin] STRIPE
        }
        lappend new_shapes [list [$box xMin] [expr {min($last, $next) - $via_half}] \
                                 [$box xMax] [expr {max($last, $next) + $via_half}]]
        incr extended
      }
    }
    puts "Halo vias: $net_name, $extended straps extended over the rail at a tile halo"
  }
  return $new_shapes
}
