# the gap between the core's east edge and the pads carries lane 1's nets around its SRAM stack, where
# the core ring leaves few vertical tracks; Metal4 is lightly used, so it gives up less of each edge
set_global_routing_layer_adjustment Metal4 0.05
