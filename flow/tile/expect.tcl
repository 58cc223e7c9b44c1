# ============================================================================
# expect.tcl
# Floorplan and scan targets of the tile
# ============================================================================

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set expect(utilization)         58
set expect(utilization_margin)  0.5
set expect(utilization_setting) TILE_UTILIZATION

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set expect(pin_sides) {
  E {clk rst scan_en test_mode hold op_valid op_first op_last operand* weight*}
  N {chain_in_* scan_in*}
  S {chain_out_* scan_out*}
}
set expect(supply_layer) M5

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set expect(macros)             0
set expect(macro_halo_um)      0
set expect(macro_orientations) {}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set expect(scan_chains)        8
set expect(scan_max_length)    500
set expect(scan_never_last)    {}
set expect(scan_exempt)        {}
set expect(block_chain_length) 0

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set expect(min_routing_layer) M2
set expect(max_routing_layer) M5
set expect(reserved_layers)   {}
