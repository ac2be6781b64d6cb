# ROUTING LAYERS AND RESERVES
# Metal2 carries the pin access of every cell and Metal3 the short hops
# between rows, so they keep the largest reserves. With 0.3 and 0.15 the
# global router saw 24 overflows where the first detailed-route pass left
# 24,264 markers (R08). With the reserves below the same placement gave 4,185
# overflows, which matches where the router's markers lie. Placement reads
# the same reserves in its routability mode.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
