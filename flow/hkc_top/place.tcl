# hkc_top placement

source flow/lib/common.tcl
source flow/hkc_top/stage.tcl

open_stage grid
set_dont_use $dont_use
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
file mkdir $build_dir/place

# take the tool settings for placement and repair
if {[info exists ::env(TOP_REPAIR_HOOK)] && $::env(TOP_REPAIR_HOOK) ne ""} {
  source $::env(TOP_REPAIR_HOOK)
}

# global placement
global_placement -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement
report_worst_slack -max -digits 1

# stitch scan through the banks by location
source flow/hkc_top/stitch.tcl

# plan the spine repeaters
source flow/hkc_top/spine.tcl

# find the long nets once the cells have a place
set block_db [ord::get_db_block]
set spine_nets [long_nets $spine_length]
puts "place: [llength $spine_nets] nets longer than $spine_length um"

# keep the long nets on M4 to M6
# A 700 um route on M2 misses the cycle at the slow corner. The layer hook of the tool settings gives these
# nets the spine layers ahead of repair, and the repairs and routers keep them there.
if {[info exists ::env(TOP_LAYER_HOOK)] && $::env(TOP_LAYER_HOOK) ne ""} {
  source $::env(TOP_LAYER_HOOK)
}

# buffer the ports and repair slew, load and fanout
buffer_ports -inputs -outputs
repair_design
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

# repair setup on placed wires, clocks still ideal
repair_timing -setup -setup_margin 0
detailed_placement
optimize_mirroring
check_placement

save_stage place

# report timing at the slow corner
estimate_parasitics -placement
set report_file $build_dir/place/report.txt
set cells 0
set slvt 0
set flops 0
foreach inst [$block_db getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} continue
  incr cells
  if {[string match *_SL $master]} {
    incr slvt
  }
  if {[string match SDFH* $master]} {
    incr flops
  }
}
set report [open $report_file w]
puts $report "cells $cells, scan flops $flops, SLVT [format %.1f [expr {100.0 * $slvt / $cells}]]%"
puts $report "long nets on $spine_layers: [llength $spine_nets]"
close $report
report_design_area >> $report_file
report_wns -digits 1 >> $report_file
report_tns -digits 1 >> $report_file
report_checks -path_delay max -group_path_count 10 -format end >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 1 > $build_dir/place/paths.txt

# report the spine: paths into and out of the end banks
foreach bank {u_bank_0 u_bank_7} {
  report_checks -path_delay max -to [get_cells $bank] -group_path_count 3 \
    -fields {slew capacitance fanout} -digits 1 > $build_dir/place/spine_$bank.txt
  report_checks -path_delay max -from [get_cells $bank] -group_path_count 3 \
    -fields {slew capacitance fanout} -digits 1 >> $build_dir/place/spine_$bank.txt
}

# check congestion with a trial global route
set_global_routing_layer_adjustment $min_layer-$max_layer 0.25
global_route -allow_congestion -congestion_iterations 30 \
  -congestion_report_file $build_dir/place/congestion.rpt
puts [read [open $report_file]]
