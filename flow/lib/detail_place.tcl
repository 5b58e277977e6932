# Repair and detailed placement stage

source flow/lib/common.tcl

open_stage stitch
set_dont_use $dont_use
set_routing_layers -signal $min_layer-$max_layer
estimate_parasitics -placement

# Buffer the ports and repair slew, load and fanout
buffer_ports -inputs -outputs
repair_tie_fanout
repair_design

# Repair setup on placed wires, clocks still ideal
estimate_parasitics -placement
repair_timing -setup -setup_margin 0

detailed_placement
optimize_mirroring
check_placement

save_stage place

# Report timing at the slow corner
estimate_parasitics -placement
set report_file $build_dir/place/report.txt
set slvt 0
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set report [open $report_file w]
puts $report "cells $cells, SLVT [format %.1f [expr {100.0 * $slvt / $cells}]]%"
close $report
report_design_area >> $report_file
report_worst_slack -max -digits 1 >> $report_file
report_wns -digits 1 >> $report_file
report_tns -digits 1 >> $report_file
report_worst_slack -min -digits 1 >> $report_file
report_checks -path_delay max -group_path_count 10 -format end >> $report_file
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $build_dir/place/paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file

# Estimate congestion by a trial global route, which is not saved
global_route -allow_congestion -verbose -congestion_report_file $build_dir/place/congestion.rpt
