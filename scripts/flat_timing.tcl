# ============================================================================
# flat_timing.tcl
# Flat timing of the top with every tile copy
# ============================================================================

# Run by sta, one mode and one corner a session. The FLAT_* variables name the
# inputs and the two reports; the session exits 1 on a miss.

set report  [open $::env(FLAT_REPORT) w]
set summary [open $::env(FLAT_SUMMARY) w]

# Summary lines go to both reports, details to the full one.
proc say {{text ""}} {
  puts $::report  $text
  puts $::summary $text
}

proc tell {{text ""}} {
  puts $::report $text
}

# Paths in the reports count from the checkout.
proc shown {path} {
  return [string map [list "[pwd]/" ""] $path]
}

proc fail {text} {
  say "FAIL  $::env(FLAT_MODE) $::env(FLAT_CORNER): $text"
  close $::report
  close $::summary
  exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set mode   $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set count  $::env(FLAT_PATHS)

foreach name {FLAT_TOP_NETLIST FLAT_TILE_NETLIST FLAT_TOP_SPEF FLAT_TILE_SPEF FLAT_SDC} {
  if {![file isfile $::env($name)]} {
    fail "$name: no file $::env($name)"
  }
}
foreach lib $::env(FLAT_LIBS) {
  if {![file isfile $lib]} {
    fail "no Liberty file $lib"
  }
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

suppress_msg 1212
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design dfc_core

set tiles [lsort -dictionary [lmap cell [get_cells -filter "ref_name == dfc_tile" *] { get_full_name $cell }]]
if {[llength $tiles] != $::env(FLAT_TILES)} {
  fail "[llength $tiles] tile instances in the top, $::env(FLAT_TILES) expected"
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

proc spef_divider {file} {
  return [lindex [exec grep -m1 DIVIDER $file] 1]
}

sta::set_path_divider [spef_divider $::env(FLAT_TOP_SPEF)]
read_spef $::env(FLAT_TOP_SPEF)
sta::set_path_divider [spef_divider $::env(FLAT_TILE_SPEF)]
foreach tile $tiles {
  read_spef -path $tile $::env(FLAT_TILE_SPEF)
}
sta::set_path_divider /

# A driver with no load (a clock tree's dummy load, an unread port) carries no
# parasitics in any extraction, so only loaded nets count.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] "\n"]

set unannotated {}
set partial     {}
set list        ""
foreach line $annotation {
  if {[regexp {unannotated drivers} $line]} {
    set list [expr {[string match "*partially*" $line] ? "partial" : "unannotated"}]
    continue
  }
  set name [string trim $line]
  if {$list eq "" || $name eq ""} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {$driver ne ""} {
    set net [get_nets -quiet -of_objects $driver]
  } else {
    set net [get_nets -quiet $name]
  }
  if {$net eq ""} {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads] > 0} {
    lappend $list $name
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The tiles' registers count towards the mean clock arrival that places the
# port budgets here, while the top's own sign-off sees the tiles as models, so
# port paths can differ slightly between the two.
set ::clock_tree_built $::env(FLAT_CLOCK_TREE_BUILT)
read_sdc $::env(FLAT_SDC)

# ----------------------------------------------------------------------------
# Path lists
# ----------------------------------------------------------------------------

proc ps {value} {
  return [format "%.1f" $value]
}

# A search frees the paths of the one before, so each is read out at once.
# Every path group gives its own paths, so they are sorted again.
proc paths {args} {
  set found {}
  foreach end [find_timing_paths {*}$args -sort_by_slack] {
    lappend found [list [get_property $end slack] \
                        [get_full_name [get_property $end startpoint]] \
                        [get_full_name [get_property $end endpoint]]]
  }
  return [lsort -real -index 0 $found]
}

proc path_table {found} {
  foreach path $found {
    lassign $path slack start end
    tell [format "  %9s  %-60s  %s" [ps $slack] $start $end]
  }
}

proc worst_of {found} {
  if {[llength $found] == 0} {
    return "none"
  }
  return [ps [lindex $found 0 0]]
}

# ----------------------------------------------------------------------------
# Slack and TNS
# ----------------------------------------------------------------------------

set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns  [sta::worst_slack -min]
set hold_tns  [sta::total_negative_slack -min]

foreach side {max min} {
  set worst($side) [paths -path_delay $side -group_path_count $count -endpoint_path_count 1]
}

# ----------------------------------------------------------------------------
# Paths across the tile boundary
# ----------------------------------------------------------------------------

set tile_inputs  {}
set tile_outputs {}
foreach tile $tiles {
  foreach pin [get_pins -quiet $tile/*] {
    if {[get_property $pin lib_pin_name] eq "clk"} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend tile_inputs $pin
    } else {
      lappend tile_outputs $pin
    }
  }
}

foreach side {max min} {
  set into($side) [paths -through $tile_inputs -path_delay $side \
                     -group_path_count $count -endpoint_path_count 1]
  set from($side) [paths -through $tile_outputs -path_delay $side \
                     -group_path_count $count -endpoint_path_count 1]
}

# ----------------------------------------------------------------------------
# Credit hold into the tile clock-gate enables (design review, R1)
# ----------------------------------------------------------------------------

set hold_pins   [get_pins -quiet [lmap tile $tiles { string cat $tile/hold }]]
set gate_enables {}
foreach tile $tiles {
  foreach pin [get_pins -quiet $tile/*/ENA] {
    lappend gate_enables $pin
  }
}

foreach side {max min} {
  set credit($side) [paths -through $hold_pins -to $gate_enables -path_delay $side \
                       -group_path_count $count -endpoint_path_count 1]
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set unannotated_count [expr {[llength $unannotated] + [llength $partial]}]

say "Flat timing, mode $mode, corner $corner"
say "  top netlist   [shown $::env(FLAT_TOP_NETLIST)]"
say "  top SPEF      [shown $::env(FLAT_TOP_SPEF)]"
say "  tile netlist  [shown $::env(FLAT_TILE_NETLIST)]"
say "  tile SPEF     [shown $::env(FLAT_TILE_SPEF)], on [llength $tiles] copies"
say "  SDC           [shown $::env(FLAT_SDC)]"
say ""
say [format "  %-38s %9s %9s" "figure (ps)" "setup" "hold"]
say [format "  %-38s %9s %9s" "worst slack" [ps $setup_wns] [ps $hold_wns]]
say [format "  %-38s %9s %9s" "total negative slack" [ps $setup_tns] [ps $hold_tns]]
say [format "  %-38s %9s %9s" "worst path into a tile" [worst_of $into(max)] [worst_of $into(min)]]
say [format "  %-38s %9s %9s" "worst path out of a tile" [worst_of $from(max)] [worst_of $from(min)]]
say [format "  %-38s %9s %9s" "credit hold into tile gate enables" [worst_of $credit(max)] [worst_of $credit(min)]]
say [format "  %-38s %9d" "loaded nets without parasitics" [llength $unannotated]]
say [format "  %-38s %9d" "loaded nets with partial parasitics" [llength $partial]]
say ""
foreach side {max min} check {setup hold} {
  if {[llength $worst($side)] > 0} {
    lassign [lindex $worst($side) 0] slack start end
    say "  worst $check: $start to $end"
  }
  if {[llength $credit($side)] > 0} {
    lassign [lindex $credit($side) 0] slack start end
    say "  credit hold, $check: $start to $end"
  }
}
say ""

# ----------------------------------------------------------------------------
# Details
# ----------------------------------------------------------------------------

foreach side {max min} check {setup hold} {
  tell "Worst $check paths (slack, startpoint, endpoint)"
  path_table $worst($side)
  tell ""
  tell "Worst $check paths into a tile (slack, startpoint, endpoint)"
  path_table $into($side)
  tell ""
  tell "Worst $check paths out of a tile (slack, startpoint, endpoint)"
  path_table $from($side)
  tell ""
  tell "Credit hold into tile clock-gate enables, $check (slack, startpoint, endpoint)"
  path_table $credit($side)
  tell ""
}

proc full_path {args} {
  sta::redirect_string_begin
  report_checks {*}$args -format full_clock_expanded -fields {slew capacitance fanout input_pin} -digits 1
  tell [sta::redirect_string_end]
}

foreach side {max min} check {setup hold} {
  tell "Worst $check path across the tile boundary"
  full_path -through [concat $tile_inputs $tile_outputs] -path_delay $side
  tell "Credit hold path into a tile clock-gate enable, $check"
  full_path -through $hold_pins -to $gate_enables -path_delay $side
}

if {$unannotated_count > 0} {
  tell "Loaded nets without full parasitics (first 50)"
  foreach name [lrange [concat $unannotated $partial] 0 49] {
    tell "  $name"
  }
  tell ""
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set failures {}
if {$unannotated_count > 0} {
  lappend failures "$unannotated_count loaded nets without full parasitics"
}
if {$setup_wns < 0} {
  lappend failures "setup slack [ps $setup_wns] ps"
}
if {$hold_wns < 0} {
  lappend failures "hold slack [ps $hold_wns] ps"
}
if {[llength $credit(max)] == 0 || [llength $credit(min)] == 0} {
  lappend failures "no timed path from the credit hold to a tile clock-gate enable"
}

foreach failure $failures {
  say "FAIL  $mode $corner: $failure"
}
if {[llength $failures] == 0} {
  say "PASS  $mode $corner"
}
close $report
close $summary
exit [expr {[llength $failures] > 0}]
