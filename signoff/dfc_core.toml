# ============================================================================
# dfc_core.toml
# Sign-off configuration of the top level
# ============================================================================

include = "signoff/dfc_core.limits.toml"
design  = "design.json"

[files]
synth = "build/dfc_core/results/1_synth.v"
odb   = "build/dfc_core/results/6_final.odb"
gds   = "build/dfc_core/results/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/dfc_core/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dfc_core/shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "dfc_tile"
lef  = "build/dfc_tile/views/dfc_tile.lef"
gds  = "build/dfc_tile/results/6_final.gds"
lib  = { slow = "build/dfc_tile/views/dfc_tile_SS.lib", typical = "build/dfc_tile/views/dfc_tile_TT.lib", fast = "build/dfc_tile/views/dfc_tile_FF.lib" }
