# ============================================================================
# check_floorplan.tcl
# Placed database held to floorplan and scan targets
# ============================================================================

# Run by openroad on a placed database. CHECK_DB names the database,
# CHECK_EXPECT the level's expectation file and CHECK_SETTINGS the flow's
# variables as ORFS wrote them (make vars). Exits 1 on any miss.

read_db $::env(CHECK_DB)
source $::env(CHECK_SETTINGS)
source $::env(CHECK_EXPECT)

set block    [ord::get_db_block]
set units    [$block getDbUnitsPerMicron]
set die      [$block getDieArea]
set core     [$block getCoreArea]
set failures 0
set checks   0

proc verdict {ok message} {
  global failures checks
  incr checks
  if {$ok} {
    puts "ok    $message"
  } else {
    puts "FAIL  $message"
    incr failures
  }
}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc microns {dbu} {
  global units
  return [expr {double($dbu) / $units}]
}

# ----------------------------------------------------------------------------
# Starting utilization
# ----------------------------------------------------------------------------

set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set start     [odb::dbDoubleProperty_find $block start_cell_area_um2]
if {$start eq "NULL"} {
  verdict 0 "starting cell area recorded on the block by the floorplan script"
} else {
  set start_utilization [expr {100.0 * [$start getValue] / $core_area}]
  verdict [expr {abs($start_utilization - $expect(utilization)) <= $expect(utilization_margin)}] \
    [format "starting utilization %.1f%% (target %s%%, margin %s)" \
       $start_utilization $expect(utilization) $expect(utilization_margin)]
}
# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

if {[info exists expect(outline_ratio)]} {
  set ratio [expr {double([$die dx]) / [$die dy]}]
  verdict [expr {abs($ratio / $expect(outline_ratio) - 1.0) <= 0.001}] \
    [format "outline %.3f x %.3f um, ratio %.4f (expected %s within 0.1%%)" \
       [microns [$die dx]] [microns [$die dy]] $ratio $expect(outline_ratio)]
}

set setting $expect(utilization_setting)
verdict [expr {[info exists ::env($setting)] && $::env($setting) == $expect(utilization)}] \
  "flow setting $setting is $expect(utilization)"

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------

set wrong_side {}
set unmatched  {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set side ""
  foreach {edge patterns} $expect(pin_sides) {
    if {[matches $name $patterns]} {
      set side $edge
      break
    }
  }
  if {$side eq ""} {
    lappend unmatched $name
    continue
  }
  set box  [$bterm getBBox]
  set gaps [dict create \
    N [expr {[$die yMax] - [$box yMax]}] \
    S [expr {[$box yMin] - [$die yMin]}] \
    E [expr {[$die xMax] - [$box xMax]}] \
    W [expr {[$box xMin] - [$die xMin]}]]
  if {[dict get $gaps $side] != 0 || [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend wrong_side $name
  }
}
verdict [expr {[llength $unmatched] == 0}] "every signal pin has an expected side ([llength $unmatched] without: [lrange $unmatched 0 4])"
verdict [expr {[llength $wrong_side] == 0}] "signal pins on their sides ([llength $wrong_side] off: [lrange $wrong_side 0 4])"

# supply pins
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict set supply_layers [[$box getTechLayer] getName] 1
      }
    }
  }
}
verdict [expr {[dict keys $supply_layers] eq [list $expect(supply_layer)]}] \
  "supply pins on $expect(supply_layer) only (found: [dict keys $supply_layers])"

# ----------------------------------------------------------------------------
# Macros, halos and orientation
# ----------------------------------------------------------------------------

set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
verdict [expr {[llength $macros] == $expect(macros)}] "[llength $macros] macros (expected $expect(macros))"

foreach inst $macros {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  set halo   [$inst getHalo]
  if {$halo eq "NULL"} {
    set smallest 0.0
  } else {
    set smallest [microns [tcl::mathfunc::min [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]]
  }
  verdict [expr {$smallest >= $expect(macro_halo_um)}] "$name halo $smallest um (at least $expect(macro_halo_um))"
  set allowed ""
  foreach {pattern orientations} $expect(macro_orientations) {
    if {[string match $pattern $name] || [string match $pattern $master]} {
      set allowed $orientations
      break
    }
  }
  verdict [expr {[$inst getOrient] in $allowed}] "$name orientation [$inst getOrient] (allowed: $allowed)"
}

# plain channels between hardened blocks
if {[info exists expect(channel_blocks)]} {
  set blocks [lmap inst $macros {expr {[[$inst getMaster] getName] in $expect(channel_blocks) ? $inst : [continue]}}]
  set channels {}
  foreach first $blocks {
    foreach second $blocks {
      if {[string compare [$first getName] [$second getName]] >= 0} {
        continue
      }
      set a [$first getBBox]
      set b [$second getBBox]
      set overlap_x [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
      set overlap_y [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
      if {$overlap_y > 0} {
        set gap [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
        set between [list [expr {min([$a xMax], [$b xMax])}] [expr {max([$a yMin], [$b yMin])}] \
                          [expr {max([$a xMin], [$b xMin])}] [expr {min([$a yMax], [$b yMax])}]]
      } elseif {$overlap_x > 0} {
        set gap [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
        set between [list [expr {max([$a xMin], [$b xMin])}] [expr {min([$a yMax], [$b yMax])}] \
                          [expr {min([$a xMax], [$b xMax])}] [expr {max([$a yMin], [$b yMin])}]]
      } else {
        continue
      }

      # A gap that holds another macro is no plain channel.
      lassign $between x1 y1 x2 y2
      set plain 1
      foreach other $macros {
        set box [$other getBBox]
        if {$other ne $first && $other ne $second
            && [$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
          set plain 0
          break
        }
      }
      if {$plain} {
        lappend channels [list [microns $gap] "[$first getName]/[$second getName]"]
      }
    }
  }
  if {[llength $channels] == 0} {
    verdict 0 "channels between blocks (none found among $expect(channel_blocks))"
  } else {
    set channels [lsort -real -index 0 $channels]
    lassign [lindex $channels 0] narrowest
    lassign [lindex $channels end] widest pair
    verdict [expr {$narrowest >= 0 && $widest <= $expect(channel_max_um)}] \
      [format "%d channels between blocks, %.2f to %.2f um (at most %s, widest %s)" \
         [llength $channels] $narrowest $widest $expect(channel_max_um) $pair]
  }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# clock port of a pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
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
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set next [$driver findITerm CLK]
    if {$next eq "NULL"} {
      set inputs [lmap term [$driver getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
      if {[llength $inputs] != 1} {
        return ""
      }
      set next [lindex $inputs 0]
    }
    set iterm $next
  }
  return ""
}

# Scan inputs and ports reached from a net through buffers and inverters.
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port $bterm]
      }
    }
    foreach term [$current getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst   [$term getInst]
      set master [[$inst getMaster] getName]
      set pin    [[$term getMTerm] getName]
      if {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
        lappend found [list block $term]
      } elseif {$pin eq "SI"} {
        lappend found [list flop $term]
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return $found
}

# Each scan_out port traced back through its port buffer to the flop or
# block pin that drives it. The last flop of a chain can also drive a
# functional output, so the chain's end is found from the port side.
proc scan_source {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} {
      return "[$inst getName] [[$driver getMTerm] getName]"
    }
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set inputs [lmap term [$inst getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
    set net [[lindex $inputs 0] getNet]
    if {[llength $inputs] != 1 || $net eq "NULL"} {
      return ""
    }
  }
  return ""
}

set scan_ends [dict create]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out\[*\]} [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    dict lappend scan_ends [scan_source [$bterm getNet]] [$bterm getName]
  }
}

set on_chain [dict create]
set stitched 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set length 0
  set clocks {}
  set last   ""
  set end    ""
  set broken ""
  while {1} {
    set loads [lmap load [scan_loads $net] {expr {[lindex $load 0] ne "port" ? $load : [continue]}}]
    if {[llength $loads] == 0} {
      if {[dict exists $scan_ends $last]} {
        set end [dict get $scan_ends $last]
      }
      break
    }
    if {[llength $loads] > 1} {
      set broken "fans out to [llength $loads] scan inputs"
      break
    }
    lassign [lindex $loads 0] kind term
    set inst [$term getInst]
    if {$kind eq "block"} {
      # through a hardened block: its chain of the same number
      set pin [regsub {^scan_in} [[$term getMTerm] getName] scan_out]
      set out [$inst findITerm $pin]
      incr length $expect(block_chain_length)
      set last "[$inst getName] $pin"
      set net  [$out getNet]

      # A block's chains shift on the clock at its clock pins.
      foreach clock_term [$inst getITerms] {
        if {[[$clock_term getMTerm] getSigType] eq "CLOCK"} {
          dict set clocks [clock_port $clock_term] 1
        }
      }
    } else {
      if {[dict exists $on_chain [$inst getName]]} {
        set broken "meets [$inst getName] twice"
        break
      }
      dict set on_chain [$inst getName] $bit
      dict set clocks [clock_port [$inst findITerm CLK]] 1
      incr length
      set last [$inst getName]
      set net  [[$inst findITerm QN] getNet]
    }
    if {$net eq "NULL"} {
      set broken "ends on an open output"
      break
    }
  }
  if {$length == 0} {
    continue
  }
  incr stitched
  verdict [expr {$broken eq "" && [llength $end] == 1 && [lindex $end 0] eq "scan_out\[$bit\]"}] \
    "chain $bit ends on scan_out\[$bit\] (ends on '[join $end {, }]' $broken)"
  verdict [expr {$length <= $expect(scan_max_length)}] "chain $bit has $length flops (at most $expect(scan_max_length))"
  verdict [expr {[dict size $clocks] == 1 && [lindex [dict keys $clocks] 0] ne ""}] "chain $bit on one clock ([dict keys $clocks])"
  verdict [expr {![matches $last $expect(scan_never_last)]}] "chain $bit does not end on a synchronizer first stage ($last)"
}
verdict [expr {$stitched == $expect(scan_chains)}] "$stitched chains stitched (expected $expect(scan_chains))"

set off_chain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDF)} $master] && ![dict exists $on_chain [$inst getName]]
      && ![matches [$inst getName] $expect(scan_exempt)]} {
    lappend off_chain [$inst getName]
  }
}
verdict [expr {[llength $off_chain] == 0}] "every flop on a chain ([llength $off_chain] off: [lrange $off_chain 0 2])"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

verdict [expr {$::env(MIN_ROUTING_LAYER) eq $expect(min_routing_layer)}] \
  "flow's lowest routing layer $::env(MIN_ROUTING_LAYER) (expected $expect(min_routing_layer))"
verdict [expr {$::env(MAX_ROUTING_LAYER) eq $expect(max_routing_layer)}] \
  "flow's highest routing layer $::env(MAX_ROUTING_LAYER) (expected $expect(max_routing_layer))"

set top_level [[[$block getDataBase] getTech] findLayer $expect(max_routing_layer)]
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [$top_level getRoutingLevel]} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
verdict [expr {[llength $high_pins] == 0}] "no signal pin above $expect(max_routing_layer) ([lrange $high_pins 0 4])"

foreach {layer fraction} $expect(reserved_layers) {
  set blocked 0.0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $layer} {
      set blocked [expr {$blocked + [microns [$box getDX]] * [microns [$box getDY]]}]
    }
  }
  set share [expr {$blocked / $core_area}]
  verdict [expr {abs($share - $fraction) <= 0.02}] [format "%s blocked over %.3f of the core (expected %s)" $layer $share $fraction]
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

puts "floorplan check: $checks checks, $failures failed"
if {$failures} {
  exit 1
}
