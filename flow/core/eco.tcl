# ============================================================================
# eco.tcl
# Repair of the routed top with extracted parasitics
# ============================================================================
#
# Reads the detailed router's database, extracts it, repairs slew,
# capacitance, hold and setup with the extracted parasitics, legalizes only
# the new and resized cells, destroys the wires of every net whose pins
# changed or moved, routes those nets again and writes the database that
# the fill stage reads. The steps follow 'signoff help closing' (ECOs).
#
# Status: written for the routed top of core_route_2 and not yet run; make
# does not call it yet (mk/core.mk copies the detailed router's database to
# the fill stage unchanged).
#
# Run through the flow's 'run' target, which sets the platform's variables:
#   ECO_IN          database of the detailed router (in RESULTS_DIR)
#   ECO_OUT         database written for the fill stage (in RESULTS_DIR)
#   ECO_HOLD_MARGIN hold margin of the repair, in ps
#   ECO_DRT_ARGS    further arguments of detailed_route

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_IN) 5_1_grt.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

proc eco_slack {tag} {
  puts "ECO slack $tag:"
  report_worst_slack -max
  report_worst_slack -min
  report_tns -max
  report_tns -min
  report_check_types -max_slew -max_capacitance -violators
}

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

# The placement estimate names the source of parasitics for the nets that
# the repair creates or changes; every other net keeps the extracted ones.
estimate_parasitics -placement
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_2_eco_in.spef
write_spef $spef
# One set of extraction rules serves both corners; each reads the file, so
# that the fast corner does not keep the first corner's annotation.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
eco_slack "before repair"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Record every instance's master and place, to find what the repair touched.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental

unset_dont_use [get_lib_cells */HB*]
repair_design -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 10 -verbose
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 10 -verbose

# Only new and resized cells move in legalization.
set locked {}
set changed_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed_insts $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Nets whose pins changed or moved: those of new, resized or moved cells,
# and every net whose wire no longer reaches all of its pins.
set dirty [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set touched 1
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location
    set touched [expr {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation]}]
  }
  if {$touched} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set dirty [$net getName] $net
      }
    }
  }
}
set destroyed 0
dict for {name net} $dirty {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "ECO: [llength $changed_insts] new or resized cells, [dict size $dirty] nets touched, $destroyed wires destroyed"

global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# ----------------------------------------------------------------------------
# Detailed routing of the touched nets
# ----------------------------------------------------------------------------

set drt_args [list -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt -verbose 1]
if {[info exists ::env(ECO_DRT_ARGS)]} {
  lappend drt_args {*}$::env(ECO_DRT_ARGS)
}
detailed_route {*}$drt_args

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUT)
