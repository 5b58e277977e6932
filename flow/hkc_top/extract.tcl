# hkc_top extraction in OpenROAD

source flow/lib/common.tcl
source flow/hkc_top/stage.tcl

read_layouts
read_def $build_dir/$::env(EXTRACT_STAGE)/$block.def
set_cut_resistances
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
