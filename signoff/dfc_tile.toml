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
