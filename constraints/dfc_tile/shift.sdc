# ============================================================================
# shift.sdc
# Tile constraints in scan shift mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clock clk
# ----------------------------------------------------------------------------

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# scan shift on, every clock gate passes the clock
set_case_analysis 1 [get_ports scan_en]
# test mode on in shift mode
set_case_analysis 1 [get_ports test_mode]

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

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
# 10 fF of wire and the input of the neighbour's BUFx4
set_load -wire_load 10  [all_outputs]
set_load -pin_load  0.5 [all_outputs]

set outside [at_mean_arrival clk]

# ----------------------------------------------------------------------------
# Spine inputs (group register, stage 2)
# ----------------------------------------------------------------------------

set spine_inputs [get_ports {rst hold op_valid op_first op_last operand[*] weight[*]}]
set_input_delay {*}$outside -max 5000 $spine_inputs
set_input_delay {*}$outside -min 0    $spine_inputs

# ----------------------------------------------------------------------------
# Result chain (tile above and tile below)
# ----------------------------------------------------------------------------

set chain_inputs  [get_ports {chain_in_valid chain_in_data[*]}]
set chain_outputs [get_ports {chain_out_valid chain_out_data[*]}]
set_input_delay  {*}$outside -max 5000 $chain_inputs
set_input_delay  {*}$outside -min 0    $chain_inputs
set_output_delay {*}$outside -max 5000 $chain_outputs
set_output_delay {*}$outside -min 0    $chain_outputs

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

set scan_inputs  [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay  {*}$outside -max 5000 $scan_inputs
set_input_delay  {*}$outside -min 0    $scan_inputs
set_output_delay {*}$outside -max 5000 $scan_outputs
set_output_delay {*}$outside -min 0    $scan_outputs
