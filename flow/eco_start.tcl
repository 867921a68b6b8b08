# Start of an ECO stage on a routed database: routing layers and the incremental global route

set block [ord::get_db_block]
set eco_nets {}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_propagated_clock [all_clocks]
global_route -start_incremental
