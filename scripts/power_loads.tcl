# ============================================================================
# power_loads.tcl
# Standard-cell power of one testbench load at TT
# ============================================================================

# Run by sta, one load a session. The POWER_* variables name the inputs; the
# figures go to POWER_RESULT as name and value, one a line.

proc fail {text} {
  puts "FAIL  $::env(POWER_LOAD): $text"
  exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set load     $::env(POWER_LOAD)
set netlists [concat $::env(POWER_TILE_NETLIST) $::env(POWER_TOP_NETLIST)]

foreach file [concat $::env(POWER_LIBS) $netlists $::env(POWER_TOP_SPEF) $::env(POWER_TILE_SPEF) \
                     $::env(POWER_SDC) $::env(POWER_ACTIVITY)] {
  if {![file isfile $file]} {
    fail "no file $file"
  }
}

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------

suppress_msg 1212
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
foreach netlist $netlists {
  read_verilog $netlist
}
link_design $::env(POWER_DESIGN)

proc read_parasitics {file args} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $file] 1]
  read_spef {*}$args $file
  sta::set_path_divider /
}

read_parasitics $::env(POWER_TOP_SPEF)
set tiles {}
if {$::env(POWER_TILE_NETLIST) ne ""} {
  foreach cell [get_cells -filter "ref_name == dfc_tile" *] {
    lappend tiles [get_full_name $cell]
    read_parasitics $::env(POWER_TILE_SPEF) -path [get_full_name $cell]
  }
  if {[llength $tiles] == 0} {
    fail "no dfc_tile instance in $::env(POWER_DESIGN)"
  }
}

# ----------------------------------------------------------------------------
# Constraints and activity
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)

# The gate-level testbench writes SAIF or VCD, each covering only its load's
# measurement window.
if {[file extension $::env(POWER_ACTIVITY)] eq ".saif"} {
  read_saif -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY)
} else {
  read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY)
}

# Every pin counts, clock pins included, as in the sign-off power check.
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]

set pins_total 0
set pins_read  0
foreach line [split $annotation "\n"] {
  if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> origin pins]} {
    incr pins_total $pins
    if {$origin in {vcd saif}} {
      incr pins_read $pins
    }
  }
}
if {$pins_total == 0} {
  fail "no pin activity reported"
}

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# design_power gives total, sequential, combinational, clock, macro and pad,
# each as internal, switching, leakage and total.
set scene  [sta::cmd_scene]
set groups [sta::design_power $scene]
set total_w [lindex $groups 3]

# The SRAM macros are left out by instance, whatever group their Liberty puts
# them in, because their power is the specification's fixed figure.
set macro_w     0.0
set macro_count 0
foreach macro $::env(POWER_MACROS) {
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $macro" *] {
    set macro_w [expr {$macro_w + [lindex [sta::instance_power $cell $scene] 3]}]
    incr macro_count
  }
}

set standard_cell_w [expr {$total_w - $macro_w}]

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

set result [open $::env(POWER_RESULT) w]
puts $result "load               $load"
puts $result "activity           $::env(POWER_ACTIVITY)"
puts $result "total_mw           [format %.4f [expr {1e3 * $total_w}]]"
puts $result "macro_mw           [format %.4f [expr {1e3 * $macro_w}]]"
puts $result "macros             $macro_count"
puts $result "standard_cell_mw   [format %.4f [expr {1e3 * $standard_cell_w}]]"
puts $result "sequential_mw      [format %.4f [expr {1e3 * [lindex $groups 7]}]]"
puts $result "combinational_mw   [format %.4f [expr {1e3 * [lindex $groups 11]}]]"
puts $result "clock_mw           [format %.4f [expr {1e3 * [lindex $groups 15]}]]"
puts $result "leakage_mw         [format %.4f [expr {1e3 * [lindex $groups 2]}]]"
puts $result "pins               $pins_total"
puts $result "pins_annotated     $pins_read"
puts $result "annotated_pct      [format %.2f [expr {100.0 * $pins_read / $pins_total}]]"
puts $result "tiles              [llength $tiles]"
close $result

puts "$load: [format %.3f [expr {1e3 * $standard_cell_w}]] mW of standard cells, $pins_read of $pins_total pins annotated"
