# Worst slack at each port of the final bank

source flow/lib/common.tcl

# Load one corner and the sign-off constraints of one mode
set corner $::env(PORT_CORNER)
set mode $::env(PORT_MODE)
read_libraries $corner
read_db $build_dir/final/$block.odb
read_spef $build_dir/final/$block.spef
set ::clock_tree_built 1
read_sdc constraints/$block/$mode.sdc
set_propagated_clock [all_clocks]
puts "bank ports: $mode $corner read"

# Write the worst setup and hold slack through each data port
set out [open $::env(PORT_OUT) w]
puts $out "port\tdirection\tsetup_ps\thold_ps"
set count 0
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in {core_clk ring_clk scan_en}} {
    continue
  }
  set setup [get_property $port slack_max]
  set hold [get_property $port slack_min]
  puts $out "$name\t[get_property $port direction]\t$setup\t$hold"
  incr count
}
close $out
puts "bank ports: $mode $corner, $count ports written"
