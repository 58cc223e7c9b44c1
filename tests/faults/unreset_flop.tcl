# deliberate test bug
# ============================================================================
# unreset_flop.tcl
# Netlist with the reset of one control flop removed
# ============================================================================

# Every flop resets synchronously, so its reset is a gate input in front of
# D. That input is tied to the value it has outside reset. The flop is the
# one behind PORT, or the first flop with a feedback loop among the flops
# that feed it, since a flop whose next state comes only from reset flops
# is known one cycle after reset anyway.
# Usage: tclsh unreset_flop.tcl SOURCE TARGET PORT

lassign $argv source target port

set input [open $source r]
set statements [split [read $input] ";"]
close $input

set output_pins {Y QN GCLK H L CON SN Q}

proc is_flop {cell} {
  return [regexp {^(SDFH|DFF)} $cell]
}

proc is_repeater {cell} {
  return [regexp {^(BUF|HB|INV|CKINV)} $cell]
}

proc is_inverter {cell} {
  return [regexp {^(INV|CKINV)} $cell]
}

# ----------------------------------------------------------------------------
# Instances, drivers and loads
# ----------------------------------------------------------------------------

set ports {}
set index 0
foreach statement $statements {
  if {[regexp {^\s*assign\s+(\S+)\s*=\s*(\S+)\s*$} $statement -> left right]} {
    set alias($left) $right
  } elseif {[regexp {^\s*input\s+(\S+)\s*$} $statement -> name]} {
    lappend ports $name
  } elseif {[regexp {^\s*(\w+)\s+(\S+)\s*\((.*)\)\s*$} $statement -> cell name body]
            && $cell ni {module wire input output}} {
    set cell_of($name) $cell
    set line_of($name) $index
    set pins {}
    foreach {-> pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
      set net [string trim $net]
      dict set pins $pin $net
      if {$pin in $output_pins} {
        set driver($net) $name
      } else {
        lappend loads($net) [list $name $pin]
      }
    }
    set pins_of($name) $pins
  }
  incr index
}

proc resolve {net} {
  while {[info exists ::alias($net)]} {
    set net $::alias($net)
  }
  return $net
}

# ----------------------------------------------------------------------------
# Reset nets and their active levels
# ----------------------------------------------------------------------------

# The tile has the port rst, active high. The top drives the same rst into
# every tile, which gives the level of the net there.
if {"rst" in $ports} {
  set seed rst
} else {
  set seed ""
  foreach name [array names cell_of] {
    if {$cell_of($name) eq "dfc_tile"} {
      set seed [resolve [dict get $pins_of($name) rst]]
      break
    }
  }
}
if {$seed eq ""} {
  puts stderr "unreset_flop: no reset found in $source"
  exit 1
}

set root  $seed
set level 1
while {[info exists driver($root)] && [is_repeater $cell_of($driver($root))]} {
  if {[is_inverter $cell_of($driver($root))]} {
    set level [expr {1 - $level}]
  }
  set root [dict get $pins_of($driver($root)) A]
}

set active($root) $level
set pending [list $root]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {![info exists loads($net)]} {
    continue
  }
  foreach load $loads($net) {
    lassign $load name pin
    set cell $cell_of($name)
    if {[is_repeater $cell] && $pin eq "A"} {
      set next [dict get $pins_of($name) Y]
      set next_level [expr {[is_inverter $cell] ? 1 - $active($net) : $active($net)}]
    } elseif {[is_flop $cell] && $pin eq "D" && [dict exists $pins_of($name) QN]} {
      set next [dict get $pins_of($name) QN]
      set next_level [expr {1 - $active($net)}]
    } else {
      continue
    }
    if {![info exists active($next)]} {
      set active($next) $next_level
      lappend pending $next
    }
  }
}

# ----------------------------------------------------------------------------
# Flop behind the port
# ----------------------------------------------------------------------------

proc cone {net limit} {
  set gates {}
  set flops {}
  set seen [dict create]
  set pending [list [list [resolve $net] 0]]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net depth
    set pending [lrange $pending 1 end]
    if {[dict exists $seen $net] || ![info exists ::driver($net)] || $depth > $limit} {
      continue
    }
    dict set seen $net 1
    set name $::driver($net)
    set cell $::cell_of($name)
    if {[is_flop $cell]} {
      lappend flops $name
      continue
    }
    if {![regexp {^[A-Z]+[0-9]*x} $cell] || [regexp {^(ICG|TIE)} $cell]} {
      continue
    }
    lappend gates $name
    dict for {pin input} $::pins_of($name) {
      if {$pin ni $::output_pins} {
        lappend pending [list [resolve $input] [expr {$depth + 1}]]
      }
    }
  }
  return [list $gates $flops]
}

set net [resolve $port]
while {[info exists driver($net)] && [is_repeater $cell_of($driver($net))]} {
  set net [resolve [dict get $pins_of($driver($net)) A]]
}
if {![info exists driver($net)] || ![is_flop $cell_of($driver($net))]} {
  puts stderr "unreset_flop: no flop drives $port"
  exit 1
}

# ----------------------------------------------------------------------------
# Flop with a loop, and the reset gate in front of it
# ----------------------------------------------------------------------------

proc reset_input {flop} {
  lassign [cone [dict get $::pins_of($flop) D] 6] gates
  foreach gate $gates {
    dict for {pin net} $::pins_of($gate) {
      if {$pin ni $::output_pins && [info exists ::active($net)]} {
        return [list $gate $pin $net]
      }
    }
  }
  return {}
}

set chosen ""
set level_flops [list $driver($net)]
set visited [dict create]
for {set stage 0} {$stage < 4 && $chosen eq ""} {incr stage} {
  set next_flops {}
  foreach flop [lsort $level_flops] {
    if {[dict exists $visited $flop] || [info exists active([dict get $pins_of($flop) QN])]} {
      continue
    }
    dict set visited $flop 1
    lassign [cone [dict get $pins_of($flop) D] 12] gates feeding
    set gate [reset_input $flop]
    if {$flop in $feeding && [llength $gate] > 0} {
      set chosen $flop
      break
    }
    lappend next_flops {*}$feeding
  }
  set level_flops $next_flops
}
if {$chosen eq ""} {
  puts stderr "unreset_flop: no flop with a loop and a reset behind $port"
  exit 1
}

# ----------------------------------------------------------------------------
# Tie the reset input to its idle value
# ----------------------------------------------------------------------------

lassign [reset_input $chosen] gate pin net
set idle [expr {$active($net) ? "1'b0" : "1'b1"}]
set index $line_of($gate)
set statement [lindex $statements $index]
regsub "\\.$pin\\(\[^()\]*\\)" $statement ".$pin\($idle\)" statement
lset statements $index $statement

set output [open $target w]
puts -nonewline $output [join $statements ";"]
close $output
puts "unreset_flop: $chosen (behind $port) loses its reset: $gate.$pin tied to $idle in $target"
