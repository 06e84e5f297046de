# Global routing derates each layer by 18%, not the platform's 25%. At 25%
# the top of the 48.006 x 146.34 um lane needed 29 rounds of rip-up to clear
# a small overflow in the band above lanes 2 and 3, and its detours took
# setup to -319.9 ps and hold to -138.6 ps before repair (16 min, 992,563 um
# of wire). At 18%, as the router advised (GRT-0704), the same tree routed
# in 80 s with 952,064 um: setup -181.1 ps, hold -57.5 ps. The setting is
# kept in the database from the floorplan on, so the ECO stages' routing
# reads it too.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.18
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
