# Global placement stage

source flow/lib/common.tcl

open_stage grid
set_dont_use $dont_use
set_routing_layers -signal $min_layer-$max_layer

global_placement -timing_driven -routability_driven -density $place_density

save_stage global
