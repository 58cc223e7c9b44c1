# ============================================================================
# dfc_tile.toml
# Sign-off configuration of the hardened tile
# ============================================================================

include = "signoff/dfc_tile.limits.toml"
design  = "designs/dfc_tile.json"

[files]
synth = "build/dfc_tile/results/1_synth.v"
odb   = "build/dfc_tile/results/6_final.odb"
gds   = "build/dfc_tile/results/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/dfc_tile/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dfc_tile/shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets at the tile boundary
# ----------------------------------------------------------------------------

# The top's share of each cycle, as the specification derives it for the
# spine, the result chain and the scan wiring.
[[timing.port]]
name     = ["rst", "op_first", "op_last", "operand*", "weight*"]
modes    = ["func"]
input_ns = [0.0, 0.6]

# Inputs that enable clock gates see the gate's early clock.
[[timing.port]]
name     = ["op_valid", "hold"]
modes    = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name      = ["chain_*", "scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.65]
output_ns = [0.0, 0.65]

[[timing.port]]
name     = ["scan_en", "test_mode"]
modes    = ["func"]
input_ns = [0.0, 0.6]

# Every port in the shift mode: half of the 10 ns shift period outside.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Drivers and loads as the specification states them.
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

# ----------------------------------------------------------------------------
# Memories of the top, which the top's bench simulates around the tile
# ----------------------------------------------------------------------------

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x64"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the tile's reset arrives synchronized from the top, whose reset synchronizer alone takes test_mode; the port keeps the tile's scan interface the same as the top's"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and chains stitched after the floorplan; the functional modes hold scan_en and test_mode at 0"

# ----------------------------------------------------------------------------
# Faults for the project's own checks
# ----------------------------------------------------------------------------

[[fault]]
name    = "tile_pin_side"
build   = "env FAULT_DB=build/dfc_tile/results/3_place.odb FAULT_OUT=build/dfc_tile/results/3_place.odb openroad -exit -no_init tests/faults/tile_pin_side.tcl"
command = "make -f mk/tile.mk tile-check"
says    = "FAIL  signal pins on their sides"
needs   = ["build/dfc_tile/results/3_place.odb"]

[[fault]]
name    = "scan_broken_chain"
build   = "tclsh tests/faults/scan_broken_chain.tcl build/dfc_tile/views/dfc_tile.v build/dfc_tile/views/dfc_tile.v"
command = "make scan-flush-tile"
says    = "SCAN FLUSH FAIL"
needs   = ["build/dfc_tile/views/dfc_tile.v"]

[[fault]]
name    = "unreset_flop"
build   = "tclsh tests/faults/unreset_flop.tcl build/dfc_tile/views/dfc_tile.v build/dfc_tile/views/dfc_tile.v chain_out_valid"
command = "make reset-four-state-tile"
says    = "RESET FOUR-STATE FAIL"
needs   = ["build/dfc_tile/views/dfc_tile.v"]
