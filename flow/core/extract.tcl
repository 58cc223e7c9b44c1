# ============================================================================
# extract.tcl
# Extracted parasitics of a routed database, in a session of their own
# ============================================================================

# Extraction reorders the routed wires in the session's database: a
# database written from such a session lost nine M2 segments in its GDS
# (core_signoff_7, runs/core_signoff_5.rst). The ECO on the routed top
# therefore reads its parasitics from this session's file and never writes
# a database from a session that extracted.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_IN) 5_1_grt.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(EXTRACT_OUT)
