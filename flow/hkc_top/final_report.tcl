# hkc_top final report: the final layout timed at both corners on OpenROAD's extraction

source flow/lib/common.tcl
source flow/hkc_top/stage.tcl

open_top_stage final
# Read the wires before the constraints again, whose port budgets take the register nearest the mean
# clock arrival as they find it.
read_spef -corner slow $build_dir/final/$block.spef
read_spef -corner fast $build_dir/final/$block.spef
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
report_stage final
