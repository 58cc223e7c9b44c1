# ============================================================================
# port_offsets.tcl
# Port paths of the routed top as the sign-off command reads them
# ============================================================================

# The constraints take each port budget from the clock arrival of one
# register (at_mean_arrival). The sign-off command times each corner in a
# session of its own, where that register is the one nearest the corner's
# own mean arrival. A flow session loads both corners, and the constraints
# that the flow wrote name one register for both, the one nearest the mean
# at every corner. A path from an input port or to an output port therefore
# reads differently here, by the distance between the two registers'
# arrivals at the corner: upd_in_data[71] into u_update.beat_data[71] read
# +10.07 ps of setup in the flow (core_final_11) and -5.29 ps at sign-off
# (core_signoff_13), and the threshold-voltage stage, which swaps only on
# paths under its target, left it alone.
#
# port_offsets gives, for each corner, how many ps later the sign-off
# command's reference register is clocked than the flow's. signoff_slack
# corrects a path's slack by it: a later reference makes an input arrive
# later and an output be required later.

source /opt/signoff/sdc.tcl

# The flow's reference register of a clock, from the SDC that it wrote
proc flow_reference_pin {clock sdc_file} {
  set handle [open $sdc_file]
  set text [read $handle]
  close $handle
  set names [dict create]
  foreach line [split $text \n] {
    if {[string first "-clock \[get_clocks {$clock}\]" $line] < 0} {
      continue
    }
    if {[regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> name]} {
      dict set names $name 1
    }
  }
  if {[dict size $names] != 1} {
    error "port_offsets: [dict size $names] reference pins for $clock in $sdc_file, not one"
  }
  set name [lindex [dict keys $names] 0]
  # Brackets in a flat name would be read as a pattern.
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {[llength $pin] != 1} {
    error "port_offsets: the reference pin $name of $sdc_file is not in the design"
  }
  return $pin
}

# {corner ps}
proc port_offsets {clock sdc_file} {
  set flow_pin [flow_reference_pin $clock $sdc_file]
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $means]} {
    error "port_offsets: no clock arrival at the registers of $clock"
  }
  set flow_times [::clock_arrival::at_vertex [lindex [$flow_pin vertices] 0] rise 1]
  set offsets [dict create]
  dict for {corner mean} $means {
    # The register that a session of this corner alone takes, as
    # at_mean_arrival ranks them: nearest the mean, then by name.
    set ranked {}
    dict for {pin corners} $pins {
      set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {![dict exists $rising $name $corner]} {
        continue
      }
      set time [dict get $rising $name $corner]
      lappend ranked [list [expr {abs($time - $mean)}] [sta::get_full_name $pin] $time]
    }
    if {![llength $ranked]} {
      error "port_offsets: no register of $clock clocked upright at $corner"
    }
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label time
    if {![dict exists $flow_times $name $corner]} {
      error "port_offsets: no arrival of $clock at [get_full_name $flow_pin] at $corner"
    }
    set offset [expr {($time - [dict get $flow_times $name $corner]) * 1e12}]
    dict set offsets $corner $offset
    puts [format "Port budgets of %s at %s: sign-off's reference %s, %.2f ps after the flow's %s" \
            $name $corner $label $offset [get_full_name $flow_pin]]
  }
  return $offsets
}

# A path end's slack in ps as the sign-off command reads it: setup (max)
# at the slow corner, hold (min) at the fast one. Only paths of the named
# clock are corrected; the others keep the session's slack.
proc signoff_slack {end side clock offsets slow fast} {
  set slack [expr {[$end slack] * 1e12}]
  set offset [dict get $offsets [expr {$side eq "max" ? $slow : $fast}]]
  set launch [sta::get_property $end startpoint_clock]
  set capture [$end target_clk]
  # The path's pins run back through the launching clock tree to the clock
  # port, so the data path's start is asked for by name.
  set start [sta::get_property $end startpoint]
  if {[$start is_top_level_port] && [sta::pin_direction $start] eq "input"
      && $launch ne "NULL" && $launch ne "" && [sta::get_name $launch] eq $clock} {
    set slack [expr {$side eq "max" ? $slack - $offset : $slack + $offset}]
  }
  set end_pin [$end pin]
  if {[$end_pin is_top_level_port] && [sta::pin_direction $end_pin] eq "output"
      && $capture ne "NULL" && $capture ne "" && [sta::get_name $capture] eq $clock} {
    set slack [expr {$side eq "max" ? $slack + $offset : $slack - $offset}]
  }
  return $slack
}
