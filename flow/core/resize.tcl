# ============================================================================
# resize.tcl
# Repeaters on long top-level wires
# ============================================================================

# The tile views give their outputs no slew limit, and the design repair
# does not judge slew at output ports, so the tile column scan outputs ran
# 340 um to the north edge unbuffered. Every wire over 100 um gets
# repeaters, which also serves the weight spine's long nets.
repair_design -max_wire_length 100 -verbose
