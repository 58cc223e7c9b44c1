# ============================================================================
# func.sdc
# Tile constraints in functional mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clock clk
# ----------------------------------------------------------------------------

create_clock -name clk -period 889 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# The implementation flow sets SCAN_CONTROLS_FREE, so that one constraint set
# closes both modes and shift paths get hold repair.
if {![info exists ::env(SCAN_CONTROLS_FREE)]} {
  # scan shift off in functional mode
  set_case_analysis 0 [get_ports scan_en]
  # test mode off in functional mode
  set_case_analysis 0 [get_ports test_mode]
}

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------

# Timing views are written without the driver, because the timing model would
# add its delay to every arc of the clock port.
if {![info exists ::env(VIEWS_WITHOUT_DRIVER)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
# 10 fF of wire and the input of the neighbour's BUFx4
set_load -wire_load 10  [all_outputs]
set_load -pin_load  0.5 [all_outputs]

set outside [at_mean_arrival clk]

# ----------------------------------------------------------------------------
# Spine inputs (group register, stage 2, and hold copy)
# ----------------------------------------------------------------------------

set spine_inputs [get_ports {rst op_first op_last operand[*] weight[*]}]
set_input_delay {*}$outside -max 600 $spine_inputs
set_input_delay {*}$outside -min 0   $spine_inputs

# op_valid and hold enable clock gates, which take their clock ahead of the
# registers, so the top keeps the smaller share.
set gate_inputs [get_ports {op_valid hold}]
set_input_delay {*}$outside -max 450 $gate_inputs
set_input_delay {*}$outside -min 0   $gate_inputs

# ----------------------------------------------------------------------------
# Result chain (tile above and tile below)
# ----------------------------------------------------------------------------

set chain_inputs  [get_ports {chain_in_valid chain_in_data[*]}]
set chain_outputs [get_ports {chain_out_valid chain_out_data[*]}]
set_input_delay  {*}$outside -max 650 $chain_inputs
set_input_delay  {*}$outside -min 0   $chain_inputs
set_output_delay {*}$outside -max 650 $chain_outputs
set_output_delay {*}$outside -min 0   $chain_outputs

# ----------------------------------------------------------------------------
# Scan (tile above and tile below, like the result chain)
# ----------------------------------------------------------------------------

set scan_inputs  [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay  {*}$outside -max 650 $scan_inputs
set_input_delay  {*}$outside -min 0   $scan_inputs
set_output_delay {*}$outside -max 650 $scan_outputs
set_output_delay {*}$outside -min 0   $scan_outputs

# Sign-off holds scan_en and test_mode by case analysis. The flow leaves them
# free for hold repair on the shift paths and gives them no external delay,
# because they change only while the clocks are stopped.
set scan_controls        [get_ports {scan_en test_mode}]
set scan_controls_budget [expr {[info exists ::env(SCAN_CONTROLS_FREE)] ? 0 : 600}]
set_input_delay {*}$outside -max $scan_controls_budget $scan_controls
set_input_delay {*}$outside -min 0                     $scan_controls
