# ============================================================================
# write_views.tcl
# Timing model of one corner, abstract and netlist
# ============================================================================

# One session serves one corner. With several corners loaded, every model
# gets the slow corner's clock-to-output, which hides hold misses above.

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)

set design $::env(DESIGN_NAME)
set corner $::env(VIEW_CORNER)
set folder $::env(VIEW_DIR)

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------

# The SDC drops its port drivers when VIEWS_WITHOUT_DRIVER is set.
set ::clock_tree_built $::env(VIEW_CLOCK_TREE_BUILT)
read_sdc $::env(VIEW_SDC)

if {[info exists ::env(VIEW_SPEF)] && [file exists $::env(VIEW_SPEF)]} {
  read_spef $::env(VIEW_SPEF)
} else {
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
}

if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# The model would otherwise carry the source latency into every arc.
set_clock_latency -source 0 [all_clocks]

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

write_timing_model -library_name ${design}_$corner -cell_name $design $folder/${design}_$corner.lib

if {$::env(VIEW_ABSTRACT)} {
  write_abstract_lef -bloat_occupied_layers $folder/$design.lef
  write_verilog $folder/$design.v
  write_sdc -no_timestamp $folder/$design.sdc
}
