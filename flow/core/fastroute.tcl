# ============================================================================
# fastroute.tcl
# Global routing capacity of the top
# ============================================================================

# The top's wiring fills about 13% of the tracks, but with the platform's
# 25% derating the router met overflow around the sequencer banks, the
# stash outputs and the tile chain pins, and did not settle in 30 rounds
# (core_grt_1). At 10% only a few gcells stayed over by one track.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.10
set_routing_layers -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
