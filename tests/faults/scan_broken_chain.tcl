# deliberate test bug
# ============================================================================
# scan_broken_chain.tcl
# Netlist with one scan flop cut from its chain
# ============================================================================

# The middle one of the netlist's scan flops, by name, takes a constant on
# its scan input, so no pattern passes the chain that holds it.
# Usage: tclsh scan_broken_chain.tcl SOURCE TARGET

lassign $argv source target

set input [open $source r]
set statements [split [read $input] ";"]
close $input

# scan flops
set flops {}
set index 0
foreach statement $statements {
  if {[regexp {^\s*SDFH\S+\s+(\S+)\s*\(} $statement -> name]} {
    lappend flops [list $name $index]
  }
  incr index
}
if {[llength $flops] == 0} {
  puts stderr "scan_broken_chain: no scan flop in $source"
  exit 1
}

# cut
lassign [lindex [lsort -index 0 $flops] [expr {[llength $flops] / 2}]] name index
set statement [lindex $statements $index]
if {![regsub {\.SI\([^()]*\)} $statement {.SI(1'b0)} statement]} {
  puts stderr "scan_broken_chain: $name has no scan input"
  exit 1
}
lset statements $index $statement

set output [open $target w]
puts -nonewline $output [join $statements ";"]
close $output
puts "scan_broken_chain: scan input of $name tied low in $target"
