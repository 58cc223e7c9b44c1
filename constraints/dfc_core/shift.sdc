# ============================================================================
# shift.sdc
# Core constraints in scan shift mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 27 [get_clocks {clk pclk}]
set_clock_uncertainty -hold  8  [get_clocks {clk pclk}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# scan shift on, every clock gate passes the clock
set_case_analysis 1 [get_ports scan_en]
# reset synchronizers bypassed in shift mode
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# SRAM models
# ----------------------------------------------------------------------------

# The SRAM views are typical-only, so they take the spread of the kit's own
# cells between SS, TT and FF instead of the plain 10% (Polegate-DFC
# Specification, section 9.3). At every corner the delays take the slow factor
# late and the fast factor early, and the setup times the slow factor. The
# hold times take the slow factor where a session times the slow corner
# alone, and keep their typical value elsewhere, since sign-off lets no derate
# shorten a check. A session that times one corner names it (SIGNOFF_ROLE in
# sign-off, VIEW_CORNER for a timing view, FLAT_CORNER for the flat timing);
# the flow's sessions load the slow and the fast corner together.
set sram_cells [get_lib_cells {*/fakeram7_256x256 */fakeram_256x64}]
set sram_slow_alone 0
foreach sram_corner_var {SIGNOFF_ROLE VIEW_CORNER FLAT_CORNER} {
  if {[info exists ::env($sram_corner_var)]} {
    set sram_slow_alone [dict get {slow 1 SS 1 typical 0 TT 0 fast 0 FF 0} $::env($sram_corner_var)]
    break
  }
}
set_timing_derate -late  -cell_delay 1.45 $sram_cells
set_timing_derate -early -cell_delay 0.72 $sram_cells
set_timing_derate -late  -cell_check 1.45 $sram_cells
if {$sram_slow_alone} {
  set_timing_derate -early -cell_check 1.45 $sram_cells
}

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
# 10 fF of wire and the input of the neighbour's BUFx4
set_load -wire_load 10  [all_outputs]
set_load -pin_load  0.5 [all_outputs]

set core_outside [at_mean_arrival clk]
set apb_outside  [at_mean_arrival pclk]

# ----------------------------------------------------------------------------
# clk: link ports (west fwd_in and grad_out, east fwd_out and grad_in)
# ----------------------------------------------------------------------------

set link_inputs [get_ports {fwd_in_valid fwd_in_data[*] fwd_in_tag[*] grad_out_credit
                            grad_in_valid grad_in_data[*] grad_in_tag[*] fwd_out_credit}]
set link_outputs [get_ports {fwd_in_credit grad_out_valid grad_out_data[*] grad_out_tag[*]
                             grad_in_credit fwd_out_valid fwd_out_data[*] fwd_out_tag[*]}]
set_input_delay  {*}$core_outside -max 5000 $link_inputs
set_input_delay  {*}$core_outside -min 0    $link_inputs
set_output_delay {*}$core_outside -max 5000 $link_outputs
set_output_delay {*}$core_outside -min 0    $link_outputs

# ----------------------------------------------------------------------------
# clk: update port (south)
# ----------------------------------------------------------------------------

set update_inputs  [get_ports {upd_in_valid upd_in_data[*] upd_in_addr[*] upd_out_ready}]
set update_outputs [get_ports {upd_in_ready upd_out_valid upd_out_data[*] upd_out_tag[*]}]
set_input_delay  {*}$core_outside -max 5000 $update_inputs
set_input_delay  {*}$core_outside -min 0    $update_inputs
set_output_delay {*}$core_outside -max 5000 $update_outputs
set_output_delay {*}$core_outside -min 0    $update_outputs

# ----------------------------------------------------------------------------
# clk: scan (north)
# ----------------------------------------------------------------------------

# bits 39 to 0, bit 40 is the pclk chain
set core_scan_inputs  {}
set core_scan_outputs {}
for {set bit 0} {$bit < 40} {incr bit} {
  lappend core_scan_inputs  [get_ports "scan_in\[$bit\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$bit\]"]
}
set_input_delay  {*}$core_outside -max 5000 $core_scan_inputs
set_input_delay  {*}$core_outside -min 0    $core_scan_inputs
set_output_delay {*}$core_outside -max 5000 $core_scan_outputs
set_output_delay {*}$core_outside -min 0    $core_scan_outputs

# ----------------------------------------------------------------------------
# pclk: APB (south) and its scan chain
# ----------------------------------------------------------------------------

set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[40]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[40]}]
set_input_delay  {*}$apb_outside -max 5000 $apb_inputs
set_input_delay  {*}$apb_outside -min 0    $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0    $apb_outputs

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# rst_n passes dfc_reset_sync straight to the reset pipeline in this mode, and
# is bounded to one shift period without a hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
# no hold check on rst_n, see above
set_false_path -hold -from [get_ports rst_n]

# presetn does the same for pclk.
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
# no hold check on presetn, see above
set_false_path -hold -from [get_ports presetn]

# ----------------------------------------------------------------------------
# Crossings between pclk and clk
# ----------------------------------------------------------------------------

# The clocks stay asynchronous in shift mode, and no chain crosses between
# them, so the functional crossings keep their bound of one period and have
# no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# clk to pclk, bounded like the other direction
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# no hold check between the asynchronous clocks
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# no hold check between the asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
