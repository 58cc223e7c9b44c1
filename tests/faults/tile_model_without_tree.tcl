# deliberate test bug
# ============================================================================
# tile_model_without_tree.tcl
# Tile timing model without its clock tree paths
# ============================================================================

# Run by tclsh with the clean Liberty file and the faulty copy as arguments.
# A model written before the tile's clock tree carries no insertion, so the
# clock report must refuse it.

lassign $argv clean faulty

set input [open $clean]
set text  [read $input]
close $input

# Each clock tree path is one timing group with scalar rise and fall values.
set group {timing\s*\(\s*\)\s*\{\s*timing_sense\s*:\s*\w+\s*;\s*timing_type\s*:\s*(min|max)_clock_tree_path\s*;\s*cell_rise\s*\(scalar\)\s*\{[^{}]*\}\s*cell_fall\s*\(scalar\)\s*\{[^{}]*\}\s*\}}
set removed [regsub -all $group $text "" text]

set output [open $faulty w]
puts -nonewline $output $text
close $output

puts "$removed clock tree paths left out of $faulty"
