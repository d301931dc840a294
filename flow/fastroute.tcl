# Global-route capacity by layer. The bank read data (2,304 bits) comes down
# through the always-on rows under the bank row into the TX region; with the
# clock trunks there, the stock 25% reduction on every layer left five gcells
# under banks 6 and 7 one track short (cts8's tree, 9 overflows on M3 to M7).
# M4 to M7 carry few pins and their usage was 6 to 23%, so they keep 85%
# of their tracks; M2 and M3, where pin access takes room, keep 75%.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.15
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
