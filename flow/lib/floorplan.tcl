# Floorplan stage

source flow/lib/common.tcl

read_layouts
read_libraries
read_verilog $build_dir/synth/$block.v
link_design $block
set scan_free 1
read_sdc $sdc_file

# Size the die, place macros and pins
source flow/$block/floorplan.tcl

# Cut rows around the macros and tap them
# Row pieces narrower than a tap spacing beside a macro would get no tap, so
# they are dropped.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo \
  -row_min_width 14

save_stage floorplan

# Report the outline
set die [[ord::get_db_block] getDieArea]
set lines {}
lappend lines [format "die %.3f x %.3f um" [expr {[$die dx] / double([dbu])}] [expr {[$die dy] / double([dbu])}]]
lappend lines [format "channel %.2f um, middle band %.2f um, edge bands %.2f um" $channel $middle_band $edge_band]
lappend lines [format "macro area %.0f um2, cell area %.0f um2 (scan flops counted), utilization %.1f%%" \
  $macro_area $cell_area [expr {100.0 * ($macro_area + $cell_area) / ($die_width * $core_height)}]]
set placed {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend placed [format "%-20s %-5s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double([dbu])}] [expr {[$box yMin] / double([dbu])}]]
}
lappend lines {*}[lsort $placed]
set report [open $build_dir/floorplan/report.txt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
