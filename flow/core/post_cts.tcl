# ============================================================================
# post_cts.tcl
# SRAM clocks on the register tree, then repair
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Ungated leaf nets of the register tree
# ----------------------------------------------------------------------------

# A leaf is a net driven by a tree buffer whose loads are clock pins of flops
# or clock gates, and whose path back to the clock port holds buffers and
# inverters only. Nearly every flop sits behind a gate, so most leaves of the
# register tree feed gates.
proc leaf_source {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set leaves {}
foreach net [$block getNets] {
  set driver ""
  set flops 0
  set others 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(DFF|SDF|ICG)} $master]} {
      incr flops
    } else {
      incr others
    }
  }
  if {$driver eq "" || $flops == 0 || $others > 0} {
    continue
  }
  set source [leaf_source $net]
  if {$source eq ""} {
    continue
  }
  lassign [$driver getLocation] x y
  lappend leaves [list $net $source $x $y]
}
puts "Ungated register leaves: [llength $leaves]"

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# Each SRAM takes the nearest leaf of its own clock that no other SRAM uses,
# so its clock arrives with the registers around it.
set used {}
foreach held $::held_sram_clocks {
  lassign $held name clock
  set inst [$block findInst $name]
  set pin  [$inst findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y

  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net source x y
    if {$source ne $clock || [$net getName] in $used} {
      continue
    }
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 911 "No register leaf of $clock for SRAM $name"
  }
  $pin connect $best
  lappend used [$best getName]
  puts [format "SRAM %s on leaf %s, %.1f um from its driver" $name [$best getName] \
          [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# The resizer's parasitics predate these connections.
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Push output buffer gates
# ----------------------------------------------------------------------------

# upd_out_ready enters the enables of the two push output gates through two
# gates, with no input register (the interface allows it for a valid/ready
# port). The tree clocks these gates about 100 ps ahead of their registers,
# which leaves the enables short by up to 120 ps at SS. Five buffers on each
# gate's clock pin move the gate and its registers later. The registers'
# own inputs then come from earlier-clocked flops and get hold repair.
set skew_buffer [lindex [get_lib_cells */BUFx4f_ASAP7_75t_L] 0]
set dbu [$block getDbUnitsPerMicron]
foreach gate {u_update.u_skid_gate.u_icg u_update.u_output_gate.u_icg} {
  set inst [$block findInst $gate]
  if {$inst eq "NULL"} {
    utl::error FLW 913 "Clock gate $gate not found"
  }
  lassign [$inst getLocation] x y
  for {set k 0} {$k < 5} {incr k} {
    set name "skew_[string map {. _} $gate]_$k"
    insert_buffer -buffer_cell $skew_buffer -load_pins [get_pins $gate/CLK] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name $name -net_name ${name}_net
  }
}

# ----------------------------------------------------------------------------
# Wide clock leaves
# ----------------------------------------------------------------------------

# Leaves whose flops lie far apart, or on both sides of a macro column, met
# up to 395 ps of clock slew once routed (core_signoff_2): the link queue's
# entry leaves reach 12 to 14 flops over 113 to 136 um, and the collector's
# and update engine's leaves cross the east column (runs/core_eco_1.rst).
# The flops of every leaf that spans more than LEAF_SPLIT_SPAN um are put
# behind buffers, one for each group of at most LEAF_SPLIT_EXTENT um on a
# side (clock_split.tcl), before the port budgets and the repair read the
# tree's arrivals.
source [file join [file dirname [info script]] clock_split.tcl]
set leaf_span [expr {$::env(LEAF_SPLIT_SPAN) * $dbu}]
set wide_leaf_pins {}
set wide_leaves 0
foreach net [$block getNets] {
  set flop_pins {}
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] ne "CLK"
        || ![regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] ok x y
    lappend flop_pins $iterm
    lappend xs $x
    lappend ys $y
  }
  if {[llength $flop_pins] < 2} {
    continue
  }
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {max($width, $height) > $leaf_span} {
    lappend wide_leaf_pins {*}$flop_pins
    incr wide_leaves
  }
}
puts "Clock leaves wider than $::env(LEAF_SPLIT_SPAN) um: $wide_leaves"
split_clock_leaves $wide_leaf_pins $::env(LEAF_SPLIT_EXTENT) $::env(LEAF_SPLIT_BUFFER) leaf_split
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Port budgets and repair
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. common post_cts.tcl]

# Hold misses between gated branches of the tree are many at the top, and
# the combined repair above stops short of them. A hold-only pass with the
# delay cells allowed finishes the work.
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 50
detailed_placement
check_placement -verbose

report_worst_slack -max
report_worst_slack -min
report_tns
