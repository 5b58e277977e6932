# Detailed route stage

source flow/lib/common.tcl

set ::clock_tree_built 1
open_stage groute corners
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

# Route on the guides of the global route
file mkdir $build_dir/route
detailed_route -output_drc $build_dir/route/drc.rpt \
  -bottom_routing_layer $min_layer -top_routing_layer $max_layer -verbose 1
check_antennas -report_file $build_dir/route/antenna.rpt

save_stage route

# Time the routed wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/route/$block.spef
read_spef $build_dir/route/$block.spef
report_stage route
