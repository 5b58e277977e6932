# Abstract and timing view of a block

source flow/lib/common.tcl

# Load one corner only, because a view written with several corners loaded
# takes clock-to-output times from the wrong one.
set corner $::env(CORNER)
set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "place"}]
read_libraries [dict get {slow SS typical TT fast FF} $corner]
read_db $build_dir/$stage/$block.odb

# Read the constraints without the port drivers, which the view would count
# into every arc.
# A routed block is timed on its extracted wires and its tree, which the port
# budgets count from.
set timing_view 1
if {$stage eq "place"} {
  set view_dir $build_dir/abstract
  read_sdc $sdc_file
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
} else {
  set view_dir $build_dir/views
  read_spef $build_dir/$stage/$block.spef
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
}

file mkdir $view_dir
write_timing_model -library_name ${block}_$corner $view_dir/${block}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$block.lef
}
