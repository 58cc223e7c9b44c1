# ============================================================================
# post_pdn.tcl
# Supply straps over the rails at the tile halos, after pdngen
# ============================================================================

source [file join [file dirname [info script]] halo_vias.tcl]
set shapes [extend_halo_straps]
puts "Halo vias: [llength $shapes] strap ends extended"
if {[llength $shapes] == 0} {
  utl::error FLW 916 "no strap was extended at a tile halo; the grid or the check changed"
}
