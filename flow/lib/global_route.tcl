# Global route and repair stage

source flow/lib/common.tcl

set ::clock_tree_built 1
open_stage clock corners
set_propagated_clock [all_clocks]
set_dont_use $dont_use
apply_tool_settings
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer $layer_adjustment

# Route and stop on overflow
file mkdir $build_dir/groute
global_route -congestion_iterations 100 -verbose \
  -congestion_report_file $build_dir/groute/congestion.rpt

# Repair on the routes and reroute what changed
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup -setup_margin $setup_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/groute/congestion_repair.rpt
check_placement

save_stage groute
estimate_parasitics -global_routing
report_stage groute
