# ============================================================================
# final.tcl
# Resistance of the power-only layers for the final report
# ============================================================================

# The platform gives M8 and M9 no resistance, which stops the flow's drop
# analysis with PSM-0021 once the grid has straps there. The values are the
# extraction rules' sheet resistances.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
