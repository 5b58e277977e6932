# hkc_top detailed route

source flow/lib/common.tcl
source flow/hkc_top/stage.tcl

open_top_stage groute
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
file mkdir $build_dir/route

# route on the guides of the global route
detailed_route -output_drc $build_dir/route/drc.rpt \
  -bottom_routing_layer $min_layer -top_routing_layer $max_layer -verbose 1
check_antennas -report_file $build_dir/route/antenna.rpt

save_stage route

# time the routed wires
# Extraction refuses a layout with shorts. The stage then times the global
# routes and says so, and no parasitics are written.
if {[catch {extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules} message]} {
  puts "route: extraction refused ($message), timing on the global routes"
  estimate_parasitics -global_routing
  report_stage route
  set report [open $build_dir/route/report.txt a]
  puts $report "extraction refused: $message"
  close $report
} else {
  write_spef $build_dir/route/$block.spef
  read_spef $build_dir/route/$block.spef
  report_stage route
}
