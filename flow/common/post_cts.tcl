# ============================================================================
# post_cts.tcl
# Port budgets on the built tree, then timing repair
# ============================================================================

# Port delays count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)

# Scan flops are kept out of synthesis only, so repair may size them now.
unset_dont_use [get_lib_cells */SDFH*]

estimate_parasitics -placement
repair_timing_helper

detailed_placement
check_placement -verbose

report_worst_slack -max
report_worst_slack -min
report_tns
