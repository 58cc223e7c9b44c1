# ============================================================================
# global_route.tcl
# Global routing capacity of the top
# ============================================================================

# The top's wiring fills about 13% of the tracks, but with the platform's
# 25% derating the router met overflow around the sequencer banks, the
# stash outputs and the tile chain pins, and did not settle in 30 rounds
# (core_grt_1). At 10% only a few gcells stayed over by one track. The
# floorplan stores the platform's setting, so it is replaced here.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.10
