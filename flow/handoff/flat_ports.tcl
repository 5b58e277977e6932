# Port timing of the flat strip

source flow/flat/flat_timing.tcl
source flow/handoff/port_slack.tcl

# Write the port slack
set ports_dir $::env(COMPARE_OUT)
file mkdir $ports_dir
write_port_slacks $ports_dir/flat_$corner.tsv $corner

# Record the reference registers of the port budgets
set file [open $ports_dir/flat_clock_$corner.tsv w]
puts $file "clock\tcorner\tmean_arrival_ps\treference\tearly_ps\tlate_ps"
foreach clock {core_clk ring_clk} {
  set reference [lindex [at_mean_arrival $clock] end]
  puts $file [format "%s\t%s\t%.1f\t%s\t%.1f\t%.1f" $clock $corner [mean_clock_arrival $clock] [get_full_name $reference] \
    [get_property $reference arrival_min_rise] [get_property $reference arrival_max_rise]]
}
close $file
progress "port slack written"
