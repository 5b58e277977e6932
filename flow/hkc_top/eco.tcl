# hkc_top ECO

source flow/lib/common.tcl

open_stage $::env(ECO_FROM)
set_dont_use $dont_use
file mkdir $build_dir/eco

# apply the edits, then legalize only what moved
source $::env(ECO_EDITS)
estimate_parasitics -placement
detailed_placement
check_placement

save_stage eco
report_wns -digits 1 > $build_dir/eco/report.txt
report_tns -digits 1 >> $build_dir/eco/report.txt
