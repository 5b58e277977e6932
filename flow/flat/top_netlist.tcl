# Top netlist for flat timing

source flow/lib/common.tcl

set top_db $::env(FLAT_TOP_DB)
set out_dir $::env(FLAT_TOP_OUT)
file mkdir $out_dir

# Open the top with its bank views
read_libraries
read_db $top_db
source $::platform_dir/setRC.tcl

# Write the netlist
# Leave out the fill and tap cells, which have no timing view and would stop the link.
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $out_dir/hkc_top.v
puts "netlist: $out_dir/hkc_top.v"

# Estimate the top's wires
# Estimate them from the placement, because a placed top has no routes yet.
estimate_parasitics -placement -spef_file $out_dir/hkc_top.spef
puts "parasitics: $out_dir/hkc_top.spef"
