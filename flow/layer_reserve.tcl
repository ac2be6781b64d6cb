# ROUTING LAYERS AND RESERVES
# Metal2 carries the pin access of every cell and Metal3 the short hops
# between rows, so they keep the largest reserves. With 0.3 and 0.15 the
# global router saw 24 overflows where the first detailed-route pass left
# 24,264 markers (R08). With 0.65 and 0.5 the R09 tree gave 46,863 after
# 20 rounds of detours and a WNS of -31 ns, and the placement before it
# 6,800. Reserves of 0.4, 0.25 and 0.1 gave 695 on the R09 tree, with the
# overflow in one hot spot at the foot of the centre column, and on the R10
# tree 23 after 20 rounds, with -2.67 ns before repair.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
