# ============================================================================
# post_global_route.tcl
# Repair of the top with global-route parasitics
# ============================================================================

# The stock repair at this stage runs setup, then hold, and its hold pass
# updates the routes of every changed net each round: about 3 s a round at
# the top, where core_grt_3 met 2,894 hold endpoints on a route with long
# detours and had not finished after 45 minutes. Here hold goes first, then
# setup, then hold again for what the setup repair undid, then electrical
# repair; the flow's own repair is switched off (SKIP_INCREMENTAL_REPAIR).
# In core_grt_7 the first hold pass met 1,033 endpoints, the setup repair
# 382, the second hold pass 28, and the three took 24 minutes.
#
# A hold pass with global-route parasitics costs seconds an endpoint, since
# every change reroutes its nets: core_grt_8 met 7,773 endpoints under its
# margin of 20 ps and worked through about 800 of them in an hour. The tree
# stage repairs hold to 10 ps with placement parasitics, so most of them lay
# between 10 and 20 ps before global routing moved them. With the routes of
# core_grt_8 before any repair, 7,721 endpoints lay under 20 ps with
# global-route parasitics and 7,904 with placement parasitics, but 1,820
# and 76 under 10 ps. A first hold pass therefore runs with placement
# parasitics, which cost nothing to update, at a margin above this stage's,
# and the pass with global-route parasitics is left the endpoints that the
# routes themselves moved.

set res_aware ""
if {[info exists ::env(ENABLE_RESISTANCE_AWARE)] && $::env(ENABLE_RESISTANCE_AWARE)} {
  set res_aware -resistance_aware
}

# The clock tree keeps its places and its routes through every repair: the
# cells on a clock net are locked while the placer legalizes the repair's
# cells, since a sink or buffer moved by legalization gives its clock net a
# new route that the tree stage never balanced. Without the lock, the pass
# below (core_grt_11) read hold at -255.8 ps and setup at -638.3 ps with
# global-route parasitics after its legalization; with it (core_grt_12),
# -103.5 ps and -505.3 ps, where hold had been -118.3 ps before any repair.
#
# In core_grt_12 the setup repair had reached -93.0 ps, and the second hold
# pass (46 endpoints) and the last electrical repair, each followed by
# legalization and incremental rerouting, left -411.5 ps and -476.5 ps. The
# legalization moved every unlocked cell that it needed to, and the router
# then routed each moved cell's nets again among the finished routes, where
# the crossings of the east macro column were full, so they took long
# detours. Every cell that a repair step neither added nor resized is now
# locked too, as in the ECO stage, so that only the step's own cells move
# and only their nets are routed again. grt_mark records the cells before
# a step; grt_legalize locks those that kept their master.
proc grt_mark {} {
  set ::grt_before [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set ::grt_before [$inst getName] [[$inst getMaster] getName]
  }
}

proc grt_lock_cells {} {
  set locked {}
  set clock_insts [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      foreach iterm [$net getITerms] {
        dict set clock_insts [[$iterm getInst] getName] 1
      }
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set name [$inst getName]
    if {[dict exists $clock_insts $name]
        || ([dict exists $::grt_before $name]
            && [dict get $::grt_before $name] eq [[$inst getMaster] getName])} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc grt_legalize {} {
  set locked [grt_lock_cells]
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "Legalized with [llength $locked] unchanged and clock cells locked"
}

proc grt_replace {tag} {
  grt_slack "$tag, before legalization and rerouting"
  global_route -start_incremental
  grt_legalize
  global_route -end_incremental -allow_congestion {*}$::grt_res_aware \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_${tag}.rpt
  estimate_parasitics -global_routing
}
set ::grt_res_aware $res_aware

proc grt_slack {tag} {
  puts "Slack after $tag:"
  report_worst_slack -max
  report_worst_slack -min
  report_tns -max
  report_tns -min
}

# ----------------------------------------------------------------------------
# Electrical repair, hold, setup, hold
# ----------------------------------------------------------------------------

grt_slack "global routing"

grt_mark
repair_design_helper
grt_replace repair_design

# Delay cells are allowed for hold, as in the tree stage.
unset_dont_use [get_lib_cells */HB*]

# Hold with placement parasitics; the router follows the changes and routes
# the new nets when the pass is over.
grt_mark
global_route -start_incremental
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(GRT_PRE_HOLD_MARGIN) -max_buffer_percent 50 -verbose
grt_legalize
global_route -end_incremental -allow_congestion {*}$::grt_res_aware \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_hold_placement.rpt
estimate_parasitics -global_routing
grt_slack "hold repair with placement parasitics"

# Hold with global-route parasitics. The tool counts one step for each
# endpoint that it visits, and checks -max_passes and -max_iterations only
# between passes over all of them, so neither bounds a long first pass
# (core_grt_9, core_grt_10).
grt_mark
repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN) -max_buffer_percent 50 -verbose
grt_replace repair_hold
grt_slack "hold repair"

grt_mark
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
grt_replace repair_setup
grt_slack "setup repair"

grt_mark
repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN) -max_buffer_percent 50 -verbose
grt_replace repair_hold_2
grt_slack "second hold repair"

# Delay cells from the hold passes drove 179 pins past the slew limit and
# three past their capacitance limit at sign-off (core_signoff_1), so the
# electrical repair runs once more.
grt_mark
repair_design_helper
grt_replace repair_design_2
grt_slack "second electrical repair"

# What the last two steps and their routes cost setup is repaired once
# more, and hold is checked again after it.
grt_mark
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
grt_replace repair_setup_2
grt_slack "second setup repair"

grt_mark
repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN) -max_buffer_percent 50 -verbose
grt_replace repair_hold_3
grt_slack "third hold repair"

# The routes changed after the flow wrote its guides.
write_guides $::env(RESULTS_DIR)/route.guide
