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

# find the nets that cross the bank row
# No repeater can stand over the banks or in the channels, so each of these nets runs about 210 um
# between the bands unbuffered. On the spine layers they took M5 through the channels, and 13 of
# them ended over the slew limit (run 40). They get M6 and M7, which cross over the banks, at twice the
# width and spacing.
set row_bottom {}
set row_top {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {$row_bottom eq "" || [$box yMin] < $row_bottom} { set row_bottom [$box yMin] }
    if {$row_top eq "" || [$box yMax] > $row_top} { set row_top [$box yMax] }
  }
}
set crossing_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set box [$net getTermBBox]
  if {[$box yMin] < $row_bottom && [$box yMax] > $row_top} {
    lappend crossing_nets [$net getName]
  }
}
set crossing_layers M6:M7
create_ndr -name crossing -width [list $crossing_layers *2] -spacing [list $crossing_layers *2]
foreach name $crossing_nets {
  assign_ndr -ndr crossing -net $name
}
puts "groute: [llength $crossing_nets] nets cross the bank row"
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
