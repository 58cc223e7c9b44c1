// ============================================================================
// activity.vlt
// Trace settings for the power window
// ============================================================================

`verilator_config

// Only the netlists are traced. Tracing the testbench's own variables with
// --trace-underscore stops Verilator 5.046 with an internal error.
tracing_off -file "*tb/dfc_*"

// Inlined into the testbench, the top would fall under its tracing_off and
// leave only the tiles in the trace.
no_inline -module "dfc_core"
