# hkc_top global route

source flow/lib/common.tcl
source flow/hkc_top/stage.tcl

open_top_stage clock
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_dont_use $dont_use
if {[info exists ::env(TOP_REPAIR_HOOK)] && $::env(TOP_REPAIR_HOOK) ne ""} {
  source $::env(TOP_REPAIR_HOOK)
}
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
file mkdir $build_dir/groute

# keep the long nets on the spine layers, those that repair added since placement too
set spine_nets [long_nets $spine_length]
if {[info exists ::env(TOP_LAYER_HOOK)] && $::env(TOP_LAYER_HOOK) ne ""} {
  source $::env(TOP_LAYER_HOOK)
}

# route, then repair setup on the routes
# Hold is repaired on the extracted wires of the routed strip only. Hold repair
# here added 15,000 buffers and left an overflow of 25,000 gcell edges.
set_global_routing_layer_adjustment $min_layer-$max_layer 0.25
global_route -congestion_iterations 30 -congestion_report_file $build_dir/groute/congestion.rpt
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0
detailed_placement
global_route -end_incremental
check_placement

save_stage groute
estimate_parasitics -global_routing
report_stage groute
