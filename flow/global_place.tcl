source flow/common.tcl
load_stage scan

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
global_placement -timing_driven -routability_driven -density $place_density

save_stage global
