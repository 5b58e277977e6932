# hkc_top clock tree

source flow/lib/common.tcl
source flow/hkc_top/stage.tcl

open_top_stage place
set_dont_use $dont_use
if {[info exists ::env(TOP_REPAIR_HOOK)] && $::env(TOP_REPAIR_HOOK) ne ""} {
  source $::env(TOP_REPAIR_HOOK)
}
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
file mkdir $build_dir/clock

# price clock wires on M5, where the trunk runs east from the west pins
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# build the trunks and leaf trees of both clocks
# The banks are sinks with the insertion delay of their own trees from their views, so the builder
# clocks their pins that much ahead of the centre registers.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -balance_levels {*}[tool_options clock_tree_synthesis]

# read the constraints again, so that port budgets count from the port registers' mean arrival
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# repair setup at SS
# Hold is repaired on the routed strip's extracted wires. Hold chains added here
# sat on the reset and BIST paths that the routes then made setup-critical.
repair_timing -setup -setup_margin 0
detailed_placement
optimize_mirroring
check_placement

save_stage clock
estimate_parasitics -placement
report_stage clock

# list every clock sink with its arrival and slew at SS, for the skew report
set sinks [open $build_dir/clock/sinks.tsv w]
puts $sinks "clock\tpin\tkind\tx\ty\tarrival\tslew"
foreach clock {core_clk ring_clk} {
  foreach pin [get_pins -hierarchical * -filter is_register_clock] {
    if {$clock ni [lmap each [get_property $pin clocks] {get_name $each}]} continue
    set inst [sta::sta_to_db_inst [get_property $pin instance]]
    set kind [expr {[[$inst getMaster] isBlock] ? "bank" : "register"}]
    lassign [$inst getLocation] x y
    puts $sinks [format "%s\t%s\t%s\t%.1f\t%.1f\t%.1f\t%.1f" $clock [get_full_name $pin] $kind \
      [expr {double($x) / [dbu]}] [expr {double($y) / [dbu]}] \
      [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]]
  }
}
close $sinks
