# hkc_top final layout

source flow/lib/common.tcl
source flow/hkc_top/stage.tcl

open_top_stage $::env(TOP_FINAL_FROM)
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# fill every row
filler_placement $fill_cells
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_placement

# write the layout before extraction, which drops the router's patches
save_stage final
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $build_dir/final/$block.v

# The make step extracts the written DEF in OpenROAD, as sign-off does, and final_report.tcl times it.
