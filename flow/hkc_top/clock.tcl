# hkc_top clock tree

source flow/lib/common.tcl

open_stage place
set_dont_use $dont_use
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
file mkdir $build_dir/clock

# price clock wires on M5, where the trunk runs east from the west pins
set_wire_rc -clock -layer M5

# build the trees
# The banks are sinks with the insertion delay of their own trees, so the builder balances their pins
# against the centre registers.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -balance_levels

# read the constraints again, so that port budgets count from the port registers' mean arrival
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

# repair setup and hold on the built tree
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 10
detailed_placement
check_placement

save_stage clock

# report the tree and the port registers' latency, which the neighbours take as their reference
set report_file $build_dir/clock/report.txt
set report [open $report_file w]
foreach clock {core_clk ring_clk} {
  puts $report [format "%s mean latency at the registers: %.1f ps" $clock [mean_clock_arrival $clock]]
}
close $report
report_clock_skew >> $report_file
report_wns -digits 1 >> $report_file
report_tns -digits 1 >> $report_file
report_worst_slack -min -digits 1 >> $report_file
puts [read [open $report_file]]
