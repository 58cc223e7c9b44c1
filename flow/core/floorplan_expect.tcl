# ============================================================================
# floorplan_expect.tcl
# Floorplan and scan targets of the top level
# ============================================================================

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Counted with the macros, as the specification's top utilization is.
set expect(utilization)         54
set expect(utilization_margin)  0.5
set expect(utilization_setting) TOP_UTILIZATION
set expect(outline_ratio)       1.2

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set expect(pin_sides) {
  W {fwd_in_* grad_out_*}
  E {fwd_out_* grad_in_*}
  S {upd_in_* upd_out_* apb_*}
  N {clk rst_n pclk presetn scan_en test_mode scan_in* scan_out*}
}
set expect(supply_layer) M9

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# West spine macros (pairs 0 and 1) and west tiles are in R0, their east
# twins mirrored. Names carry escaped brackets.
set expect(macros)        28
set expect(macro_halo_um) 2.0
set expect(macro_orientations) {
  {*u_tile_[0-7]}  R0
  {*u_tile_*}      MY
  fakeram_256x64   {R0 MY}
  {*\[[01]?\]*}    R0
  {*\[[23]?\]*}    MY
}

# Tile channels hold no macro, so only tiles take part.
set expect(channel_blocks) dfc_tile
set expect(channel_max_um) 12

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# 32 chains through four tiles of at most 500 flops each, eight clk chains
# and one pclk chain of the top's own flops.
set expect(scan_chains)        41
set expect(scan_max_length)    2000
set expect(scan_never_last)    {*u_to_pclk.stage* *u_to_clk.stage*}
set expect(scan_exempt)        {*u_reset_sync.* *u_preset_sync.*}
set expect(block_chain_length) 500

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set expect(min_routing_layer) M2
set expect(max_routing_layer) M7
set expect(reserved_layers)   {M7 0.333}
