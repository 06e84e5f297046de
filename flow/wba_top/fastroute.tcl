# Global routing derates each layer by 10%, not the platform's 25%. At 25%
# the top of the 48.006 x 146.34 um lane needed 29 rounds of rip-up to clear
# a small overflow in the band above lanes 2 and 3, and its detours took
# setup to -319.9 ps and hold to -138.6 ps before repair (16 min, 992,563 um
# of wire). At 18%, as the router advised (GRT-0704), the same tree routed
# in 80 s with 952,064 um: setup -181.1 ps, hold -57.5 ps. At 18% the
# routed core_clk trunk still took the two inner pairs of lane pins round
# the band's most congested stretch (140 to 149 um of wire against 86 to
# 96 um for the outer pairs), and at global route the lanes' core_clk pins
# read 318.0 to 376.0 ps at SS and the top's registers 503.3 to 624.8 ps
# (make signoff at 09dd27d). At 10% the same placement read 311.8 to
# 328.5 ps and 508.2 to 587.6 ps with no overflow (scratch), and a whole top
# of that setting routed globally with no overflow and 928,490 um. The
# setting is kept in the database from the floorplan on, so the ECO stages'
# routing reads it too.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.10
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
