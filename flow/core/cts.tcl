# ============================================================================
# cts.tcl
# Clock gates upsized, SRAM clocks held back
# ============================================================================

source [file join [file dirname [info script]] .. common clock_gates.tcl]

# The tree builder puts SRAMs on the macro tree beside the tiles and clocks
# them well ahead of the registers that they talk to. Their clock pins are
# taken off the clock net here and joined to the register tree once it is
# built (post_cts.tcl).
set block [ord::get_db_block]

set ::held_sram_clocks {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    utl::error FLW 910 "SRAM [$inst getName] has no clock net"
  }
  set ports [$net getBTerms]
  if {[llength $ports] != 1} {
    utl::error FLW 912 "SRAM [$inst getName] is clocked by [$net getName], not straight from a port"
  }
  lappend ::held_sram_clocks [list [$inst getName] [[lindex $ports 0] getName]]
  $pin disconnect
}
puts "SRAM clock pins held back from the tree: [llength $::held_sram_clocks]"
