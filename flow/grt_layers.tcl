# ==============================================================================
# grt_layers.tcl: global-route layers and capacity
# ==============================================================================

# The first detailed-route iteration of run r10 left 16,097 violations, 11,000
# of them on M2 (end-of-line keep-out, spacing, shorts) at the cells' pins,
# while global route had M4 to M7 below 9% used. M2 and M3 lose more
# capacity than the stock 25%, so that wires move up before detailed routing.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.25

set_routing_layers -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
