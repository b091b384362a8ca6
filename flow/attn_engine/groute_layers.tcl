# Routing capacity that the global route may use, layer by layer
# The platform holds back a quarter of every layer for the detailed route. M6 over
# the SRAM row and M7 over the tiles carry only long straight wires with no pin
# access, and the global route of the 86,085 um2 outline kept about 1,000 overflows
# on the band's M6 gcells of 6 tracks after 20 congestion iterations. The upper
# layers therefore keep back less, and M2 and M3, with the cells' pins, a quarter.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.10
