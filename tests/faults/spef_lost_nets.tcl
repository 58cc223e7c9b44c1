# deliberate test bug
# ============================================================================
# spef_lost_nets.tcl
# Tile SPEF with every tenth net left out
# ============================================================================

# Run by tclsh with the clean SPEF and the faulty copy as arguments. The
# flat timing must find the loaded nets that have lost their parasitics.

lassign $argv clean faulty

set input  [open $clean]
set output [open $faulty w]
set nets 0
set skip 0
while {[gets $input line] >= 0} {
  if {[string match "\*D_NET *" $line]} {
    incr nets
    set skip [expr {$nets % 10 == 0}]
  }
  if {!$skip} {
    puts $output $line
  }
  if {$skip && [string match "\*END*" $line]} {
    set skip 0
  }
}
close $input
close $output

puts "[expr {$nets / 10}] of $nets nets left out of $faulty"
