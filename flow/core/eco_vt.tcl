# ============================================================================
# eco_vt.tcl
# Threshold-voltage swaps on the routed top, guarded by hold
# ============================================================================

# The routed top missed setup at SS by up to 69.2 ps on 260 endpoints
# (core_signoff_4), mostly on paths whose cells are LVT or RVT: the update
# engine's assembly registers into the SRAM write data, the collector's
# push data, the reset pipe into counters and clock-gate enables. The
# LVT, RVT and SLVT versions of an ASAP7 cell have the same size, the same
# pins and the same shapes on every routing layer; they differ only in
# their implant layers. A swap between them therefore changes no wire, and
# this stage runs on the detailed router's database with no routing at all.
#
# Each cell on a path under the setup target is swapped to its SLVT
# version (an RVT cell to LVT when SLVT would break hold), and a swap is
# kept only if the worst hold slack on the cell's pins stays at or above
# the hold guard, or does not fall. The stage repeats this until no path
# is under the target or no swap is kept. Clock gates, macros and the
# cells of the clock network are left alone, so clock arrivals do not
# change. A probe of the same swaps without the hold guard on the final
# database of core_final_3 took setup from -69.2 ps to +5.6 ps with 1,624
# swaps, and hold from +1.8 ps to -18.6 ps (runs/core_eco_vt_1.rst): hence
# the guard.
#
# Then each driver of a net whose load pins are over the slew limit at the
# slow corner is swapped the same way, under the same guard.
#
# Last, each path under the hold target gets slower versions of its cells,
# nearest the endpoint first, while the setup slack on the cell's pins
# stays at or above the setup target (the hold pass below).
#
# Paths from input ports and to output ports are judged as the sign-off
# command reads them (port_offsets.tcl gives the reason).

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_IN) 5_1_grt.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set stage [file rootname $::env(ECO_OUT)]

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

# The routed database's own extraction with the flow's rules, read for each
# corner, as the final stage does.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/${stage}_before.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

proc eco_slack {tag} {
  puts "ECO slack $tag:"
  report_worst_slack -max
  report_worst_slack -min
  report_tns -max
  report_tns -min
  report_check_types -max_slew -max_capacitance -violators
}
eco_slack "before swaps"

# ----------------------------------------------------------------------------
# Port paths as sign-off reads them
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] port_offsets.tcl]
lassign $::env(CORNERS) ::slow_corner ::fast_corner
set ::offsets [port_offsets clk $::env(RESULTS_DIR)/5_1_grt.sdc]
set ::widen 0.0
dict for {corner offset} $::offsets {
  set ::widen [expr {max($::widen, abs($offset))}]
}

# Path ends of a side ('max' setup, 'min' hold) under a slack in ps, as
# sign-off reads them
proc ends_under {side limit} {
  set found {}
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000 \
                 -endpoint_path_count 1 -slack_max [expr {$limit + $::widen}]] {
    if {[signoff_slack $end $side clk $::offsets $::slow_corner $::fast_corner] < $limit} {
      lappend found $end
    }
  }
  return $found
}

proc worst_signoff {tag} {
  foreach side {max min} {
    set worst ""
    foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000 \
                   -endpoint_path_count 1 -slack_max [expr {50.0 + $::widen}]] {
      set slack [signoff_slack $end $side clk $::offsets $::slow_corner $::fast_corner]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set where [get_full_name [$end pin]]
      }
    }
    if {$worst eq ""} {
      puts "ECO $tag, port paths as sign-off reads them: no $side path under 50 ps"
    } else {
      puts [format "ECO %s, port paths as sign-off reads them: worst %s slack %.2f ps at %s" $tag $side $worst $where]
    }
  }
}
worst_signoff "before swaps"

# ----------------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------------

set hold_guard   $::env(ECO_HOLD_GUARD)
set setup_target $::env(ECO_SETUP_TARGET)
set swap_log [open $::env(REPORTS_DIR)/${stage}_swaps.txt w]
puts $swap_log "# instance\tfrom\tto\treason\thold before\thold after"

# Worst slack over an instance's pins in ps, by the pin property given
# (slack_min for hold, slack_max for setup); a pin without such a path
# reads as a large number.
proc inst_slack {inst property} {
  set worst 1e30
  foreach pin [get_pins -of_objects $inst] {
    set slack [get_property $pin $property]
    if {$slack ne "" && [string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc inst_hold {inst} {
  return [inst_slack $inst slack_min]
}

# The library cells of the given names that exist, in that order
proc lib_cells_named {names} {
  set found {}
  foreach name $names {
    set cell [get_lib_cells -quiet */$name]
    if {$cell ne ""} {
      lappend found [lindex $cell 0]
    }
  }
  return $found
}

# Faster versions of a master, the fastest first
proc faster_masters {master} {
  if {![regexp {^(.*)_(L|R)$} $master -> base vt]} {
    return {}
  }
  set names [list ${base}_SL]
  if {$vt eq "R"} {
    lappend names ${base}_L
  }
  return [lib_cells_named $names]
}

# Cells that take part in the clock network or are not standard cells. A
# clock gate is the exception where its own enable misses setup: the
# update engine's two output gates take upd_out_ready from the port through
# three gates (core_eco_vt_2), and an SLVT gate has a shorter setup time.
# Its gated clock then arrives a few ps earlier, which the sign-off run
# judges at the gated registers.
proc swappable {inst} {
  set master [get_property $inst ref_name]
  if {[regexp {^(DLL|DHL)} $master]} {
    return 0
  }
  if {[string match ICG* $master]} {
    return [dict exists $::gate_ends [get_full_name $inst]]
  }
  set db_inst [sta::sta_to_db_inst $inst]
  if {[[$db_inst getMaster] isBlock]} {
    return 0
  }
  foreach iterm [$db_inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        return 0
      }
    }
  }
  return 1
}

set ::kept 0
set ::original [dict create]
set ::instance [dict create]
set ::gate_ends [dict create]
set ::refused 0
proc try_swap {inst reason} {
  global hold_guard swap_log
  set master [get_property $inst ref_name]
  set before [inst_hold $inst]
  foreach cell [faster_masters $master] {
    replace_cell $inst $cell
    set after [inst_hold $inst]
    if {$after >= $hold_guard || $after >= $before} {
      puts $swap_log [format "%s\t%s\t%s\t%s\t%.2f\t%.2f" [get_full_name $inst] $master \
        [get_name $cell] $reason $before $after]
      if {![dict exists $::original [get_full_name $inst]]} {
        dict set ::original [get_full_name $inst] $master
        dict set ::instance [get_full_name $inst] $inst
      }
      incr ::kept
      return 1
    }
    replace_cell $inst [lindex [get_lib_cells */$master] 0]
  }
  incr ::refused
  return 0
}

# The instances on a list of paths, in path order, each once
proc path_instances {ends} {
  set seen [dict create]
  foreach end $ends {
    foreach pin [[$end path] pins] {
      set inst [$pin instance]
      if {$inst eq "" || $inst eq "NULL" || $inst eq [sta::top_instance]} {
        continue
      }
      dict set seen [get_full_name $inst] $inst
    }
  }
  return [dict values $seen]
}

set round 0
while {$round < 10} {
  set ends [ends_under max $setup_target]
  puts "ECO round $round: [llength $ends] endpoints under the setup target of $setup_target ps"
  if {[llength $ends] == 0} {
    break
  }
  # The paths are read whole before the first swap, since a swap makes the
  # timer free them. A clock gate whose enable is an endpoint here may be
  # swapped too (below).
  foreach end $ends {
    set pin [$end pin]
    set inst [$pin instance]
    if {$inst ne "NULL" && $inst ne [sta::top_instance]
        && [string match ICG* [get_property $inst ref_name]]} {
      dict set ::gate_ends [get_full_name $inst] 1
    }
  }
  set kept_before $::kept
  foreach inst [path_instances $ends] {
    if {[swappable $inst] && [llength [faster_masters [get_property $inst ref_name]]]} {
      try_swap $inst setup
    }
  }
  puts "ECO round $round: [expr {$::kept - $kept_before}] swaps kept, $::refused refused so far"
  report_worst_slack -max
  report_worst_slack -min
  if {$::kept == $kept_before} {
    break
  }
  incr round
}

# Drivers of nets over the slew limit
sta::redirect_string_begin
report_check_types -max_slew -violators
set text [sta::redirect_string_end]
set slew_drivers [dict create]
foreach line [split $text \n] {
  if {[regexp {^\s*(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-?[0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
    # Brackets in a flat name would be read as a pattern.
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
    if {$pin eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set inst [get_cells -of_objects $driver]
      dict set slew_drivers [get_full_name $inst] $inst
    }
  }
}
puts "ECO: [dict size $slew_drivers] drivers of nets over the slew limit"
dict for {name inst} $slew_drivers {
  if {[swappable $inst] && [llength [faster_masters [get_property $inst ref_name]]]} {
    try_swap $inst slew
  }
}

# A swap changes the load of the nets at its inputs a little, which the
# guard on the cell's own pins does not see. Swaps on a path that misses
# hold are taken back.
set reverted 0
for {set pass 0} {$pass < 5} {incr pass} {
  set ends [ends_under min 0.0]
  if {[llength $ends] == 0} {
    break
  }
  set undone 0
  foreach inst [path_instances $ends] {
    set name [get_full_name $inst]
    if {[dict exists $::original $name]} {
      set master [dict get $::original $name]
      replace_cell $inst [lindex [get_lib_cells */$master] 0]
      dict unset ::original $name
      puts $swap_log "$name\treverted to $master"
      incr undone
    }
  }
  puts "ECO: hold pass $pass, [llength $ends] endpoints under 0 ps, $undone swaps taken back"
  incr reverted $undone
  if {$undone == 0} {
    break
  }
}

# Hold: slower versions of the cells on each path under the hold target,
# nearest the endpoint first, each kept only where the worst setup slack
# on its pins stays at or above the setup target and the endpoint's hold
# slack rises; a path stops once it meets the target. Cells swapped faster
# above are left alone. The link transmitters' output registers missed the
# output hold budget by up to 7.24 ps at FF (core_signoff_13, fwd_out_data[2])
# with 430 ps of setup to spare, and SRAM slot 2's chip enable by 4.20 ps
# with 103.6 ps to spare; a scratch probe of those swaps on the signed-off
# database read +2.73 ps and +7.58 ps.
proc slower_masters {master} {
  if {![regexp {^(.*)_(SL|L)$} $master -> base vt]} {
    return {}
  }
  set names [expr {$vt eq "SL" ? [list ${base}_L ${base}_R] : [list ${base}_R]}]
  return [lib_cells_named $names]
}

proc end_hold {pin} {
  set ends [sta::find_timing_paths -path_delay min -to [list $pin] -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    return 1e30
  }
  return [signoff_slack [lindex $ends 0] min clk $::offsets $::slow_corner $::fast_corner]
}

set hold_target $hold_guard
set hold_swaps 0
set hold_left 0
set ends [ends_under min $hold_target]
puts "ECO: [llength $ends] endpoints under the hold target of $hold_target ps"
# The paths are read whole before the first swap, as above.
set work {}
foreach end $ends {
  set insts {}
  foreach pin [[$end path] pins] {
    set inst [$pin instance]
    if {$inst ne "" && $inst ne "NULL" && $inst ne [sta::top_instance]} {
      lappend insts $inst
    }
  }
  set first [lindex [[$end path] pins] 0]
  if {$first eq [$end pin]} {
    set insts [lreverse $insts]
  }
  lappend work [list [$end pin] [lreverse $insts]]
}
foreach item $work {
  lassign $item end_pin insts
  set slack [end_hold $end_pin]
  set seen [dict create]
  foreach inst $insts {
    if {$slack >= $hold_target} {
      break
    }
    set name [get_full_name $inst]
    if {[dict exists $seen $name] || [dict exists $::original $name] || ![swappable $inst]} {
      continue
    }
    dict set seen $name 1
    set master [get_property $inst ref_name]
    foreach cell [slower_masters $master] {
      replace_cell $inst $cell
      set after [end_hold $end_pin]
      if {$after > $slack && [inst_slack $inst slack_max] >= $setup_target} {
        puts $swap_log [format "%s\t%s\t%s\thold\t%.2f\t%.2f" $name $master [get_name $cell] $slack $after]
        dict set ::original $name $master
        dict set ::instance $name $inst
        set slack $after
        incr hold_swaps
        break
      }
      replace_cell $inst [lindex [get_lib_cells */$master] 0]
    }
  }
  if {$slack < $hold_target} {
    incr hold_left
    puts [format "ECO: %s stays at %.2f ps of hold after the slower swaps" [get_full_name $end_pin] $slack]
  }
}
puts "ECO: $hold_swaps slower swaps for hold, $hold_left endpoints left under $hold_target ps"
close $swap_log
# The timer's incremental figures after these swaps were seen to be wrong
# (core_eco_vt_2: -1,728.5 ps in the session, -19.6 ps on the same database
# in a fresh one), so every delay is computed again for the last report.
sta::delays_invalid
puts "ECO: [dict size $::original] cells swapped, $reverted swaps taken back, $::refused refused by the hold guard"
eco_slack "after swaps"
worst_signoff "after swaps"

set sl 0
set all 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
    incr all
    if {[string match *_SL $master]} {
      incr sl
    }
  }
}
puts [format "ECO: %d SLVT cells of %d core cells (%.2f%%)" $sl $all [expr {100.0 * $sl / $all}]]

# The extraction above rewrites the routed wires in its own order, and a
# database written from this session lost nine short M2 segments in the
# GDS (core_signoff_7, lvs gds/wires). The session therefore writes only
# the list of swaps, each instance by its database name with its new
# master; eco_vt_apply.tcl makes them on the detailed router's database in
# a session of its own.
set masters [open $::env(RESULTS_DIR)/${stage}_masters.txt w]
dict for {name master} $::original {
  set inst [dict get $::instance $name]
  puts $masters "[[sta::sta_to_db_inst $inst] getName]\t[get_property $inst ref_name]"
}
close $masters
puts "ECO: [dict size $::original] swaps written to ${stage}_masters.txt"
