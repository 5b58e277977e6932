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

# keep the acknowledgment landings' copies of the response state in the south band
# Each landing registers the response landing state from the north band on arrival, so that wire has a
# cycle of its own. Left free, the placer drew those registers beside their drivers in the north band,
# and the landing-to-merge logic then crossed the bank row within its cycle (-134 ps at SS). A small
# region under the strip's centre holds them and leaves the rest of the band to the placer.
set block_db [ord::get_db_block]
set bank_bottom {}
foreach inst [$block_db getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set bottom [[$inst getBBox] yMin]
    if {$bank_bottom eq "" || $bottom < $bank_bottom} {
      set bank_bottom $bottom
    }
  }
}
set die [$block_db getDieArea]
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set ack_region_width 40.0
set half_width [expr {int($ack_region_width / 2 * [dbu])}]
set region [odb::dbRegion_create $block_db ack_south]
odb::dbBox_create $region [expr {$centre - $half_width}] [$die yMin] [expr {$centre + $half_width}] $bank_bottom
set group [odb::dbGroup_create $region ack_south]
set fenced 0
foreach inst [$block_db getInsts] {
  if {[regexp {^g_landing\\?\[\d+\\?\]\.u_ack\.(landing_valid_seen|landing_port_seen|buffered_seen|leaving_seen)} [$inst getName]]} {
    $group addInst $inst
    incr fenced
  }
}
puts "place: $fenced acknowledgment landing registers kept under the centre, below y = [expr {double($bank_bottom) / [dbu]}] um"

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
