# ============================================================================
# clock_report.tcl
# Skew and insertion delay of the top's clock trees
# ============================================================================

# Run by openroad on the top's database, one corner a session. The CLOCK_*
# variables name the inputs and the report; the session exits 1 on a miss.

set report [open $::env(CLOCK_REPORT) w]

proc say {{text ""}} {
  puts $::report $text
  puts $text
}

# Paths in the report count from the checkout.
proc shown {path} {
  return [string map [list "[pwd]/" ""] $path]
}

proc fail {text} {
  say "FAIL  $::env(CLOCK_CORNER): $text"
  close $::report
  exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set corner $::env(CLOCK_CORNER)

foreach file [concat $::env(CLOCK_LIBS) $::env(CLOCK_TILE_LIB) $::env(CLOCK_DB) \
                     $::env(CLOCK_SPEF) $::env(CLOCK_SDC)] {
  if {![file isfile $file]} {
    fail "no file $file"
  }
}

# ----------------------------------------------------------------------------
# Tile insertion from its timing model
# ----------------------------------------------------------------------------

# The model carries the tile's own tree as min and max clock tree paths on
# its clock pin, in the Liberty file's time unit.
set liberty [read [set handle [open $::env(CLOCK_TILE_LIB)]]]
close $handle

if {![regexp {time_unit\s*:\s*"1ps"} $liberty]} {
  fail "$::env(CLOCK_TILE_LIB) does not give times in ps"
}
set tree_path {timing_type\s*:\s*SIDE_clock_tree_path\s*;\s*cell_rise\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*"([-0-9.eE]+)"}
foreach side {min max} {
  if {![regexp [string map [list SIDE $side] $tree_path] $liberty -> tile_insertion($side)]} {
    fail "$::env(CLOCK_TILE_LIB) has no ${side}_clock_tree_path on its clock pin"
  }
}
if {$tile_insertion(max) <= 0} {
  fail "$::env(CLOCK_TILE_LIB) gives the tile no clock tree ($tile_insertion(max) ps)"
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

suppress_message STA 1212
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
read_liberty $::env(CLOCK_TILE_LIB)
read_db $::env(CLOCK_DB)

sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(CLOCK_SPEF)] 1]
read_spef $::env(CLOCK_SPEF)
sta::set_path_divider /

set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)

# ----------------------------------------------------------------------------
# Clock sinks
# ----------------------------------------------------------------------------

set srams $::env(CLOCK_SRAMS)

# Early and late arrival of the rising edge at each sink; a tile sink adds
# its own tree, so it stands for the tile's registers.
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set cell [[[$pin instance] cell] name]
  if {$cell in $srams} {
    set group sram
  } elseif {$cell eq "dfc_tile"} {
    set group tile
  } else {
    set group register
  }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {$group eq "tile"} {
    set early [expr {$early + $tile_insertion(min)}]
    set late  [expr {$late + $tile_insertion(max)}]
  }
  foreach clock $clocks {
    lappend sinks([get_full_name $clock],$group) [list [get_full_name $pin] $early $late]
  }
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

proc figures {entries} {
  set earliest Inf
  set latest   -Inf
  set first    Inf
  set last     -Inf
  set sum      0.0
  foreach entry $entries {
    lassign $entry name early late
    set earliest [expr {min($earliest, $early)}]
    set latest   [expr {max($latest, $late)}]
    set first    [expr {min($first, $late)}]
    set last     [expr {max($last, $late)}]
    set sum      [expr {$sum + ($early + $late) / 2.0}]
  }
  return [list [llength $entries] $earliest $latest [expr {$last - $first}] [expr {$sum / [llength $entries]}]]
}

proc row {label values} {
  lassign $values count earliest latest spread mean
  say [format "  %-22s %7d %9.1f %9.1f %9.1f %9.1f" $label $count $earliest $latest $spread $mean]
}

say "Clock trees of the top, corner $corner"
say "  database     [shown $::env(CLOCK_DB)]"
say "  SPEF         [shown $::env(CLOCK_SPEF)]"
say "  tile model   [shown $::env(CLOCK_TILE_LIB)], own tree $tile_insertion(min) to $tile_insertion(max) ps"
say ""
say "Arrivals of the rising edge in ps. Spread is the largest minus the smallest"
say "late arrival; mean is the mean of early and late over the sinks."
say ""

set failures {}
set expected(sram) [llength [get_cells -quiet -filter "ref_name =~ fakeram*" *]]
set expected(tile) [llength [get_cells -quiet -filter "ref_name == dfc_tile" *]]

foreach clock {clk pclk} {
  say [format "  %-22s %7s %9s %9s %9s %9s" "$clock sinks" "count" "earliest" "latest" "spread" "mean"]
  set all {}
  foreach group {register sram tile} label {"top registers" "SRAM clock pins" "tiles (with own tree)"} {
    if {![info exists sinks($clock,$group)]} {
      continue
    }
    set values($clock,$group) [figures $sinks($clock,$group)]
    row $label $values($clock,$group)
    set all [concat $all $sinks($clock,$group)]
  }
  if {[llength $all] == 0} {
    lappend failures "no sink on $clock"
    say ""
    continue
  }
  set values($clock,all) [figures $all]
  row "all sinks" $values($clock,all)
  say ""
}

foreach group {sram tile} label {"SRAM clock pins" "tile registers"} {
  if {[info exists values(clk,$group)] && [info exists values(clk,register)]} {
    set offset [expr {[lindex $values(clk,$group) 4] - [lindex $values(clk,register) 4]}]
    say [format "  %-36s %+9.1f ps" "$label against top registers" $offset]
  }
}
say ""

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {![info exists sinks(clk,register)]} {
  lappend failures "no top register on clk"
}
if {![info exists sinks(pclk,register)]} {
  lappend failures "no top register on pclk"
}
foreach group {sram tile} {
  set found [expr {[info exists sinks(clk,$group)] ? [llength $sinks(clk,$group)] : 0}]
  if {$found != $expected($group)} {
    lappend failures "$found of $expected($group) $group clock pins on clk"
  }
}
if {[llength $unclocked] > 0} {
  lappend failures "[llength $unclocked] clock pins reached by no clock, first [lindex $unclocked 0]"
}
if {[info exists values(clk,all)] && [lindex $values(clk,all) 2] <= 0} {
  lappend failures "clk has no insertion delay, so its tree is not built"
}

# The tool's own view of both trees, for comparison; its -clocks option reads
# an unset variable in this OpenSTA, so every clock is reported.
sta::redirect_string_begin
report_clock_latency -include_internal_latency
report_clock_skew -include_internal_latency
puts $report [sta::redirect_string_end]

foreach failure $failures {
  say "FAIL  $corner: $failure"
}
if {[llength $failures] == 0} {
  say "PASS  $corner"
}
close $report
exit [expr {[llength $failures] > 0}]
