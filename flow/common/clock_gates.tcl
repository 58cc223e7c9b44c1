# ============================================================================
# clock_gates.tcl
# Clock gates upsized ahead of the tree
# ============================================================================

# The RTL instantiates ICGx1, which needs two buffer levels to reach its
# registers, so the gate's clock pin leads their mean arrival by about 120 ps
# and port paths into its enable lose that time. ICGx4 has the same pins and
# function and drives the first level itself.
set db    [ord::get_db]
set block [ord::get_db_block]

set upsized 0
foreach inst [$block getInsts] {
  if {[regexp {^ICGx1_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> flavour]} {
    $inst swapMaster [$db findMaster ICGx4_ASAP7_75t_$flavour]
    incr upsized
  }
}
puts "Clock gates: $upsized upsized to ICGx4"
