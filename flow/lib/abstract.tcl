# Abstract and timing view of a placed block

source flow/lib/common.tcl

# Load one corner only, because a view written with several corners loaded
# takes clock-to-output times from the wrong one.
set corner $::env(CORNER)
read_libraries [dict get {slow SS fast FF} $corner]
read_db $build_dir/place/$block.odb

# Read the constraints without the port drivers, which the view would count
# into every arc.
set timing_view 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl
estimate_parasitics -placement

file mkdir $build_dir/abstract
write_timing_model -library_name ${block}_$corner $build_dir/abstract/${block}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/abstract/$block.lef
}
