# LAYER ADJUSTMENTS
# The macro row takes M1 to M4 over 34 of the 60 um of core height, so every horizontal track that
# crosses the row runs on M6, or on M2 and M4 in the strip above it. The platform's flat 0.25 left
# 1,641 gcells over capacity on M2, M4 and M6 after five congestion passes at 0.1 and 7,597 at 0.25.
# M2 keeps the platform's figure for pin access, M3 holds the pin escapes of the cells, and M4 to M7
# run at 0.1.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4-M7 0.10

set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
