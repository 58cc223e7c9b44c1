# deliberate test bug
# ============================================================================
# idle_as_workload.tcl
# Idle activity that is the workload's own
# ============================================================================

# Run by tclsh with the workload activity file and the faulty idle one as
# arguments.
# An idle load that toggles like the workload gives a ratio of 100%, so the
# power check must reject it.

lassign $argv workload faulty

file delete -force $faulty
file link -symbolic $faulty [file normalize $workload]

puts "$faulty is the workload activity $workload"
