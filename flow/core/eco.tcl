# ============================================================================
# eco.tcl
# Repair of the routed top with extracted parasitics
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_IN) 5_1_grt.sdc
set_propagated_clock [all_clocks]

# The database keeps no dont-use list, so the flow's list is set again.
set_dont_use $::env(DONT_USE_CELLS)

# The router's layers and capacities, as in the global-route stage
source $::env(FASTROUTE_TCL)
source $::env(ECO_GLOBAL_ROUTE_TCL)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc eco_slack {tag} {
  puts "ECO slack $tag:"
  report_worst_slack -max
  report_worst_slack -min
  report_tns -max
  report_tns -min
  report_check_types -max_slew -max_capacitance -violators
  report_checks -path_delay max -format end -group_path_count 20
  report_checks -path_delay min -format end -group_path_count 20
}

# ----------------------------------------------------------------------------
# Supply rails at the tile halos
# ----------------------------------------------------------------------------

# Databases floorplanned before the floorplan stage extended the straps
# (halo_vias.tcl) get the straps here; the nets near the new shapes are
# routed again.
# The procedure extends a strap by one rail a call: a strap whose end stood
# two rails or more short of a halo's rail grows one rail more at every
# call (the first round extended one VDD strap on a database whose floorplan
# stage had run it, core_eco_10, and the second round one more,
# core_eco2_1). A round on a database that an earlier round has handled
# therefore leaves the straps alone (ECO_HALO=0), and its nets stay routed.
source [file join [file dirname [info script]] halo_vias.tcl]
set new_shapes {}
if {![info exists ::env(ECO_HALO)] || $::env(ECO_HALO)} {
  set new_shapes [extend_halo_straps]
} else {
  puts "Halo vias: left as the earlier round made them (ECO_HALO=0)"
}

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

# The placement estimate is the source of parasitics for the nets that the
# repair creates or changes; every other net keeps the extracted ones, which
# extract.tcl wrote from the same database in a session of its own (that
# script gives the reason). One set of extraction rules serves both corners.
# Each corner reads the file, so that the fast corner does not keep the
# first corner's annotation.
estimate_parasitics -placement
set stage [file rootname $::env(ECO_OUT)]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_SPEF)
}
eco_slack "before repair"

# ----------------------------------------------------------------------------
# Changes
# ----------------------------------------------------------------------------

# Every instance's master and place, and every net's pins, before repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  }
}

# ----------------------------------------------------------------------------
# Clock leaves
# ----------------------------------------------------------------------------

# Some leaves of the gated trees reach flops 100 to 140 um apart (the link
# queue's entries), or cross the spine's M6 around a macro, and their flops
# saw up to 398 ps of clock slew (limit 60 ps at TT, core_signoff_2). The
# leaf buffers are already BUFx24, so the slew comes from the wire. The
# flops over the limit on a leaf are grouped by place, each group at most
# 30 um on a side gets a buffer at its centre, and the other sinks of the
# leaf stay where they are (clock_split.tcl). The repair below then meets
# what the new clock arrivals do to hold and setup. The tree stage splits
# leaves by their extent already (post_cts.tcl); this pass catches what the
# routes made slow. Without a clock slew limit (ECO_CLOCK_SLEW) the tree
# stays as it is.
source [file join [file dirname [info script]] clock_split.tcl]
set slow_pins {}
if {[info exists ::env(ECO_CLOCK_SLEW)]} {
  foreach pin [get_pins -hierarchical */CLK] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]
        && [get_property $pin slew_max] > $::env(ECO_CLOCK_SLEW)} {
      lappend slow_pins $iterm
    }
  }
}
split_clock_leaves $slow_pins 30.0 $::env(ECO_CLOCK_BUFFER) clock_split

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The repair runs before the router's incremental mode: with the routes
# loaded, rebuffering builds its trees from the global routes, and stopped on
# a net whose route missed a pin (GRT-0703, core_eco_1). The
# nets that the repair changes are marked for the router afterwards.
# The margins leave room for the routes of the new nets, which are longer
# than the placement estimate where the spine's M6 is crowded.
# ECO_REPAIR names the passes in order: design (slew and capacitance),
# drivers (below), hold, setup. Without it, design, hold, setup and hold
# run.
#
# repair_design judges each net by the placement estimate, and the
# routes of the nets left over the slew limit are three to six times as
# long as their pins' bounding box (scratch probe on the detailed router's
# database: 134 um of wire for 48 um, 184 um for 33 um), which the
# estimate does not see; the drivers of most of them are scan flops,
# whose only size is x1. The pass 'drivers' reads each signal net's load
# slews from the extracted parasitics and puts a buffer (ECO_DRIVER_BUFFER)
# at the driver of every net whose worst load is over ECO_DRIVER_SLEW ps,
# so that the long route is driven by the buffer.
# A second round on the stage's own result names its buffers apart
# (ECO_DRIVER_PREFIX), since the first round's names are taken.
proc buffer_slow_drivers {} {
  set block [ord::get_db_block]
  set limit $::env(ECO_DRIVER_SLEW)
  set prefix eco_driver
  if {[info exists ::env(ECO_DRIVER_PREFIX)]} {
    set prefix $::env(ECO_DRIVER_PREFIX)
  }
  set cell  [lindex [get_lib_cells */$::env(ECO_DRIVER_BUFFER)] 0]
  set slow [dict create]
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $limit} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set name [get_full_name $net]
    set db_net [$block findNet $name]
    if {$db_net eq "NULL" || [$db_net getSigType] ne "SIGNAL"} {
      continue
    }
    if {![dict exists $slow $name] || [dict get $slow $name] < $slew} {
      dict set slow $name $slew
    }
  }
  set inserted 0
  dict for {name slew} $slow {
    set net [$block findNet $name]
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
      puts "ECO: net $name over the slew limit ($slew ps) has no standard-cell driver; left as it is"
      continue
    }
    lassign [$driver getAvgXY] ok x y
    set dbu [$block getDbUnitsPerMicron]
    # Without its own names, insert_buffer stopped with a segmentation
    # fault in naming the new instance (scratch test on the tile).
    insert_buffer -buffer_cell $cell -net [get_nets $name] \
      -buffer_name ${prefix}_$inserted -net_name ${prefix}_net_$inserted \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    puts "ECO: buffer at the driver [[$driver getInst] getName] of $name (worst load slew $slew ps)"
    incr inserted
  }
  puts "ECO: $inserted buffers at drivers of nets over $limit ps"
}
unset_dont_use [get_lib_cells */HB*]
set passes {design hold setup hold}
if {[info exists ::env(ECO_REPAIR)]} {
  set passes $::env(ECO_REPAIR)
}
foreach pass $passes {
  switch -- $pass {
    design { repair_design -slew_margin 10 -cap_margin 10 -verbose }
    hold   { repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 10 -verbose }
    setup  { repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose }
    drivers { buffer_slow_drivers }
    default { error "ECO: unknown repair pass $pass" }
  }
  eco_slack "after repair pass $pass"
}

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

global_route -start_incremental

# Only new and resized cells move.
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set locked {}
set changed_insts 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    incr changed_insts
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# ----------------------------------------------------------------------------
# Nets to route again
# ----------------------------------------------------------------------------

# Nets of new, resized or moved cells, nets whose pins changed, and nets
# with a wire or via within 0.1 um of a new supply shape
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
set pins_changed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name]
      || [dict get $pins_before $name] ne [lsort [lmap iterm [$net getITerms] {$iterm getName}]]} {
    dict set dirty $name $net
    incr pins_changed
  }
}

# Neighbours: an untouched cell beside a new or moved one can lose the
# access point of a pin whose wire is kept, and the detailed router then
# stops (DRT-1231, core_eco_8: a flop's D pin, 12 minutes into the first
# iteration). The signal nets of every cell within 1 um across and one
# row up or down of a new, resized or moved cell lose their wires, and are
# routed again on their own guides. Clock nets keep theirs, so that no
# clock arrival changes; the retry below catches what this misses.
set neighbour_nets [dict create]
set touched_boxes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set touched 1
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location
    set touched [expr {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation]}]
  }
  if {$touched} {
    set box [$inst getBBox]
    lappend touched_boxes [list [expr {[$box xMin] - $dbu}] [expr {[$box yMin] - round(0.27 * $dbu)}] \
                                [expr {[$box xMax] + $dbu}] [expr {[$box yMax] + round(0.27 * $dbu)}]]
  }
}
set nbin [expr {5 * $dbu}]
set ngrid [dict create]
foreach box $touched_boxes {
  lassign $box x0 y0 x1 y1
  for {set i [expr {$x0 / $nbin}]} {$i <= $x1 / $nbin} {incr i} {
    for {set j [expr {$y0 / $nbin}]} {$j <= $y1 / $nbin} {incr j} {
      dict lappend ngrid $i,$j $box
    }
  }
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set key [expr {(([$box xMin] + [$box xMax]) / 2) / $nbin}],[expr {(([$box yMin] + [$box yMax]) / 2) / $nbin}]
  if {![dict exists $ngrid $key]} {
    continue
  }
  foreach t [dict get $ngrid $key] {
    lassign $t x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
          dict set neighbour_nets [$net getName] $net
        }
      }
      break
    }
  }
}
puts "ECO: [dict size $neighbour_nets] nets of cells beside changed cells lose their wires"

set bin   [expr {5 * $dbu}]
set bloat [expr {round(0.1 * $dbu)}]
set grid [dict create]
foreach box $new_shapes {
  lassign $box x0 y0 x1 y1
  set box [list [expr {$x0 - $bloat}] [expr {$y0 - $bloat}] [expr {$x1 + $bloat}] [expr {$y1 + $bloat}]]
  for {set i [expr {[lindex $box 0] / $bin}]} {$i <= [lindex $box 2] / $bin} {incr i} {
    for {set j [expr {[lindex $box 1] / $bin}]} {$j <= [lindex $box 3] / $bin} {incr j} {
      dict lappend grid $i,$j $box
    }
  }
}
set near_supply 0
set path  [odb::dbWirePath]
set shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set itr [odb::dbWirePathItr]
  $itr begin [$net getWire]
  set hit 0
  while {!$hit && [$itr getNextPath $path]} {
    while {!$hit && [$itr getNextShape $shape]} {
      set s [$shape cget -shape]
      if {![$s isVia] && [[$s getTechLayer] getName] ni {M2 M3 M4 M5}} {
        continue
      }
      for {set i [expr {[$s xMin] / $bin}]} {!$hit && $i <= [$s xMax] / $bin} {incr i} {
        for {set j [expr {[$s yMin] / $bin}]} {!$hit && $j <= [$s yMax] / $bin} {incr j} {
          if {![dict exists $grid $i,$j]} {
            continue
          }
          foreach box [dict get $grid $i,$j] {
            lassign $box x0 y0 x1 y1
            if {[$s xMax] >= $x0 && [$s xMin] <= $x1 && [$s yMax] >= $y0 && [$s yMin] <= $y1} {
              set hit 1
              break
            }
          }
        }
      }
    }
  }
  if {$hit} {
    dict set dirty [$net getName] $net
    incr near_supply
  }
}

# Wires over new cells: the second round's router kept 760 violations for
# 64 iterations (403 of them shorts, most on M2 to M4) in groups around
# its new buffers, among the hold buffers near the south edge (core_eco2_5,
# runs/core_sram_checks_1.rst, section 10), while the first round's router
# fixed 14,880 in seven iterations (core_eco_11). The violations that stay
# are those against wires that the router keeps, and the neighbour rule
# above takes off only the nets of nearby cells, not the wires of other
# nets that cross a new cell on its pins' layers. With ECO_CLEAR_OVER_CELLS
# = 1, every signal net with a wire or via on M1 to M3 over a new, resized
# or moved cell (its box 0.1 um wider on each side) loses its wire too;
# clock nets keep theirs, as above.
set over_cells 0
if {[info exists ::env(ECO_CLEAR_OVER_CELLS)] && $::env(ECO_CLEAR_OVER_CELLS)} {
  set cgrid [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
      lassign [dict get $before $name] master location
      if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
        continue
      }
    }
    set box [$inst getBBox]
    set cbox [list [expr {[$box xMin] - $bloat}] [expr {[$box yMin] - $bloat}] \
                   [expr {[$box xMax] + $bloat}] [expr {[$box yMax] + $bloat}]]
    lassign $cbox x0 y0 x1 y1
    for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
      for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
        dict lappend cgrid $i,$j $cbox
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [$net getSigType] eq "CLOCK"
        || [dict exists $dirty [$net getName]] || [dict exists $neighbour_nets [$net getName]]} {
      continue
    }
    set itr [odb::dbWirePathItr]
    $itr begin [$net getWire]
    set hit 0
    while {!$hit && [$itr getNextPath $path]} {
      while {!$hit && [$itr getNextShape $shape]} {
        set s [$shape cget -shape]
        if {[$s isVia]} {
          set via [$s getTechVia]
          if {$via eq "NULL"} {
            set via [$s getVia]
          }
          if {[[$via getBottomLayer] getName] ni {M1 M2 M3}} {
            continue
          }
        } elseif {[[$s getTechLayer] getName] ni {M1 M2 M3}} {
          continue
        }
        for {set i [expr {[$s xMin] / $bin}]} {!$hit && $i <= [$s xMax] / $bin} {incr i} {
          for {set j [expr {[$s yMin] / $bin}]} {!$hit && $j <= [$s yMax] / $bin} {incr j} {
            if {![dict exists $cgrid $i,$j]} {
              continue
            }
            foreach box [dict get $cgrid $i,$j] {
              lassign $box x0 y0 x1 y1
              if {[$s xMax] > $x0 && [$s xMin] < $x1 && [$s yMax] > $y0 && [$s yMin] < $y1} {
                set hit 1
                break
              }
            }
          }
        }
      }
    }
    if {$hit} {
      dict set dirty [$net getName] $net
      incr over_cells
    }
  }
  puts "ECO: $over_cells nets with a wire over a new, resized or moved cell lose their wires"
}

# The router follows pin changes made in its incremental mode only, so each
# net's first pin is connected again, which marks the net for it.
dict for {name net} $dirty {
  set iterm [lindex [$net getITerms] 0]
  if {$iterm ne ""} {
    $iterm disconnect
    $iterm connect $net
  }
}
puts "ECO: $changed_insts new or resized cells, $pins_changed nets with changed pins,\
  $near_supply nets near new supply shapes, [dict size $dirty] nets get new guides"

# With the other nets' wires kept, the detailed router's first iteration
# rose to 1,382,034 violations at 40% of its regions (core_eco_3). That
# session had extracted parasitics itself before routing, and extraction
# rewrites the routed wires (extract.tcl); the wires it kept were those.
# With ECO_REROUTE = changed, only the wires of the nets named above are
# destroyed and every other net keeps its route from the detailed router's
# database; with all (the default), every signal wire is destroyed and the
# whole top is routed again from the guides, which are the global-route
# stage's for every net not named above.
set reroute all
if {[info exists ::env(ECO_REROUTE)]} {
  set reroute $::env(ECO_REROUTE)
}
if {$reroute ni {all changed}} {
  error "ECO: ECO_REROUTE must be all or changed, not $reroute"
}
set destroyed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"
      && ($reroute eq "all" || [dict exists $dirty [$net getName]]
          || [dict exists $neighbour_nets [$net getName]])} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "ECO: $destroyed signal wires destroyed ($reroute)"

global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_$stage.rpt

# The router's incremental mode left 83 of the 1,761 nets that it was given
# without a guide (44 new clock leaves and 39 other nets of 2 to 30 pins),
# and the detailed router left them unrouted (core_eco_5); a scratch test
# gave the same for a buffer placed at its load. Each net without guides
# gets one over its pins' bounding box, a gcell wider, on M2 to M5.
set local_nets 0
set gcell [expr {round(0.57 * [$block getDbUnitsPerMicron])}]
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getGuides]] > 0
      || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  set xs {}
  set ys {}
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  set rect [odb::Rect]
  $rect init [expr {[tcl::mathfunc::min {*}$xs] - $gcell}] [expr {[tcl::mathfunc::min {*}$ys] - $gcell}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $gcell}] [expr {[tcl::mathfunc::max {*}$ys] + $gcell}]
  foreach name {M2 M3 M4 M5} {
    set layer [[ord::get_db_tech] findLayer $name]
    odb::dbGuide_create $net $layer $layer $rect 0
  }
  incr local_nets
}
puts "ECO: $local_nets nets without guides given guides over their pins"

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

# A pin left without an access point stops the router (DRT-1231). Its net
# then loses its wire too and the router starts again, in a session of its
# own: a later attempt in the same session began at the count of
# violations at which the stopped one had ended, and in core_eco2_5 the
# third such attempt stayed at 760 violations for its 64 iterations, while
# the stopped attempt had left no wires in the database (core_eco2_6). The
# stage's nets named by DRT-1231 so far are listed in a file beside its
# result; each session takes their wires off before it routes, and a stop
# adds the new names and ends the session with an error, so that the make
# rule runs the stage again (at most four sessions).
set retry_file $::env(RESULTS_DIR)/${stage}_retry_nets.txt
set retry_nets {}
if {[file exists $retry_file]} {
  set handle [open $retry_file]
  set retry_nets [split [string trim [read $handle]] \n]
  close $handle
}
foreach name $retry_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ECO: the net $name of $retry_file is not in the design"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "ECO: $name loses its wire (named by DRT-1231 in an earlier session)"
}
utl::teeStringBegin
set failed [catch {
  detailed_route -output_drc $::env(REPORTS_DIR)/${stage}_drc.rpt -verbose 1 {*}$::env(ECO_DRT_ARGS)
} message]
set output [utl::teeStringEnd]
if {$failed} {
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output]
  if {[llength $pins] == 0} {
    error "ECO: detailed routing failed: $message"
  }
  foreach {line pin} $pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "ECO: no instance for the pin $pin named by DRT-1231"
    }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "ECO: the pin $pin named by DRT-1231 has no net"
    }
    if {[lsearch -exact $retry_nets [$net getName]] >= 0} {
      error "ECO: DRT-1231 again on $pin, whose net [$net getName] had lost its wire"
    }
    lappend retry_nets [$net getName]
    puts "ECO: $pin has no access point; [$net getName] will lose its wire in the next session"
  }
  set handle [open $retry_file w]
  puts $handle [join $retry_nets \n]
  close $handle
  error "ECO: DRT-1231; the stage runs again with the nets in $retry_file"
}
check_antennas -report_file $::env(REPORTS_DIR)/${stage}_antennas.log

# The database is kept under another name until the routing is complete,
# so that a failed stage leaves nothing that make takes for its result.
set unchecked $::env(RESULTS_DIR)/${stage}_unchecked.odb
orfs_write_db $unchecked
# Each unrouted net is listed with its pins and guides.
if {![$block designIsRouted 1]} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      puts "ECO: unrouted [$net getName] [$net getSigType],\
        [llength [$net getITerms]] pins, [llength [$net getGuides]] guides"
    }
  }
  error "ECO: the design has unrouted nets, database in $unchecked"
}

# ----------------------------------------------------------------------------
# Extracted parasitics after routing
# ----------------------------------------------------------------------------

# The database is written already, so this session's extraction reaches
# no result but the report below.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/${stage}.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
eco_slack "after routing, extracted"
set over 0
foreach pin [get_pins -hierarchical */CLK] {
  if {[regexp {^(DFF|SDF)} [[[[sta::sta_to_db_pin $pin] getInst] getMaster] getName]]
      && [get_property $pin slew_max] > 60} {
    incr over
  }
}
puts "ECO: $over flop clock pins over 60 ps at SS after routing"

file rename -force $unchecked $::env(RESULTS_DIR)/$::env(ECO_OUT)
