# ============================================================================
# scan_stitch.tcl
# Scan chains stitched by flop location
# ============================================================================

# SCAN_CHAINS lists the chains as CLOCK:BIT, each running from scan_in[BIT]
# to scan_out[BIT] through flops of that clock only. The flops of a clock are
# cut into stripes across the edge that holds the scan pins, one stripe a
# chain. A chain crosses its stripe when its ports lie on opposite edges, and
# runs out and back when they share an edge.

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# clock port of a pin, through buffers, inverters and clock gates
proc scan_clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inputs [lmap term [$driver getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
    set clock_input [$driver findITerm CLK]
    if {$clock_input ne "NULL"} {
      set iterm $clock_input
    } elseif {[llength $inputs] == 1} {
      set iterm [lindex $inputs 0]
    } else {
      return ""
    }
  }
  return ""
}

# edge of the die that a port lies on
proc scan_port_edge {bterm die} {
  set box [$bterm getBBox]
  set gaps [dict create \
    N [expr {[$die yMax] - [$box yMax]}] \
    S [expr {[$box yMin] - [$die yMin]}] \
    E [expr {[$die xMax] - [$box xMax]}] \
    W [expr {[$box xMin] - [$die xMin]}]]
  return [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
}

# Buffer next to a scan port, driven by a net, driving a new net. The ports
# were buffered before the chains existed, so these get their own buffer.
proc scan_port_buffer {block port net name} {
  set buffer [odb::dbInst_create $block [[$block getDataBase] findMaster $::env(SCAN_PORT_BUFFER)] $name]
  set output [odb::dbNet_create $block "${name}_net"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output

  set core [$block getCoreArea]
  set box  [$port getBBox]
  set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $output
}

# ----------------------------------------------------------------------------
# Flops by clock
# ----------------------------------------------------------------------------

set flops_by_clock [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [scan_clock_port [$inst findITerm CLK]]
  if {$clock eq ""} {
    utl::error FLW 902 "No clock port found for scan flop [$inst getName]"
  }
  lassign [$inst getLocation] x y
  dict lappend flops_by_clock $clock [list $inst $x $y]
}

set chains_by_clock [dict create]
foreach chain $::env(SCAN_CHAINS) {
  lassign [split $chain :] clock bit
  dict lappend chains_by_clock $clock $bit
}

dict for {clock flops} $flops_by_clock {
  if {![dict exists $chains_by_clock $clock]} {
    utl::error FLW 903 "[llength $flops] scan flops on $clock, which has no chain"
  }
}

set never_last {}
if {[info exists ::env(SCAN_NEVER_LAST)]} {
  set never_last $::env(SCAN_NEVER_LAST)
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "# chain position instance (SDFH has only QN, so each stage inverts)"

# ----------------------------------------------------------------------------
# Chains of each clock
# ----------------------------------------------------------------------------

dict for {clock bits} $chains_by_clock {
  set flops [dict get $flops_by_clock $clock]

  set first_in  [$block findBTerm "scan_in\[[lindex $bits 0]\]"]
  set first_out [$block findBTerm "scan_out\[[lindex $bits 0]\]"]
  set in_edge   [scan_port_edge $first_in $die]
  set out_edge  [scan_port_edge $first_out $die]

  # stripes across the scan edge, progress away from the scan_in edge
  if {$in_edge in {N S}} {
    set across 1
    set along  2
  } else {
    set across 2
    set along  1
  }
  set away [expr {$in_edge in {N E} ? "-decreasing" : "-increasing"}]
  set back [expr {$away eq "-decreasing" ? "-increasing" : "-decreasing"}]

  # chains in order of their scan_in position across the edge
  set ordered_bits [lmap bit $bits {
    set box [[$block findBTerm "scan_in\[$bit\]"] getBBox]
    list $bit [expr {$across == 1 ? [$box xCenter] : [$box yCenter]}]
  }]
  set ordered_bits [lmap entry [lsort -integer -index 1 $ordered_bits] {lindex $entry 0}]

  set flops [lsort -integer -index $across $flops]
  set count [llength $ordered_bits]
  set total [llength $flops]

  for {set k 0} {$k < $count} {incr k} {
    set bit    [lindex $ordered_bits $k]
    set stripe [lrange $flops [expr {$k * $total / $count}] [expr {($k + 1) * $total / $count - 1}]]

    if {$in_edge ne $out_edge} {
      set order [lsort -integer $away -index $along $stripe]
    } else {
      set half  [expr {[llength $stripe] / 2}]
      set order [concat \
        [lsort -integer $away -index $along [lrange $stripe 0 [expr {$half - 1}]]] \
        [lsort -integer $back -index $along [lrange $stripe $half end]]]
    }
    set order [lmap entry $order {lindex $entry 0}]

    if {[llength $order] > $::env(SCAN_MAX_LENGTH)} {
      utl::error FLW 904 "Chain $bit on $clock has [llength $order] flops, above $::env(SCAN_MAX_LENGTH)"
    }

    # A synchronizer's first stage never ends a chain.
    set last [expr {[llength $order] - 1}]
    while {$last > 0} {
      set name [[lindex $order $last] getName]
      set hit [llength [lmap pattern $never_last {expr {[string match $pattern $name] ? 1 : [continue]}}]]
      if {!$hit} {
        break
      }
      set order [linsert [lreplace $order $last $last] [expr {$last - 1}] [lindex $order $last]]
      incr last -1
    }

    # stitch, behind a buffer at the scan_in port
    set in_port  [$block findBTerm "scan_in\[$bit\]"]
    set out_port [$block findBTerm "scan_out\[$bit\]"]
    set port_net [$in_port getNet]
    if {$port_net eq "NULL"} {
      set port_net [odb::dbNet_create $block "scan_in\[$bit\]"]
      $in_port connect $port_net
    }
    set previous [scan_port_buffer $block $in_port $port_net "scan_in_buffer_$bit"]
    set position 0
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        $output connect $previous
      }
      puts $report "$bit $position [$inst getName]"
      incr position
    }

    # The RTL ties scan_out low, through a tie cell and a buffer, which make
    # way for a buffer from the last flop.
    set tied     [$out_port getNet]
    set buffered [scan_port_buffer $block $out_port $previous "scan_out_buffer_$bit"]
    $out_port disconnect
    $out_port connect $buffered
    while {$tied ne "NULL" && [llength [$tied getBTerms]] == 0
           && [llength [lmap term [$tied getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]] == 0} {
      set driver_term [lindex [$tied getITerms] 0]
      odb::dbNet_destroy $tied
      set tied "NULL"
      if {$driver_term ne ""} {
        set driver [$driver_term getInst]
        set source [$driver findITerm A]
        if {$source ne "NULL" && [$source getNet] ne "NULL"} {
          set tied [$source getNet]
        }
        odb::dbInst_destroy $driver
      }
    }

    puts "Scan chain $bit on $clock: $position flops, $in_edge to $out_edge"
  }
}

close $report
