# Bank timing view from its clock tree stage

source flow/lib/common.tcl

# load one corner, so the clock-to-output times are that corner's own
set corner $::env(CORNER)
read_libraries [dict get {slow SS fast FF} $corner]
read_db $build_dir/clock/$block.odb

# time the built tree on estimated wires, without the port drivers
set timing_view 1
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
estimate_parasitics -placement

set view_dir $::env(VIEW_DIR)
file mkdir $view_dir
write_timing_model -library_name ${block}_$corner $view_dir/${block}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$block.lef
}
