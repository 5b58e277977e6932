# Port timing of the strip's views

source flow/lib/common.tcl
source flow/handoff/port_slack.tcl

set views $::env(HANDOFF_OUT)
set out_dir $::env(COMPARE_OUT)
set corner $::env(COMPARE_CORNER)
if {$corner ni {SS TT FF}} {
  error "COMPARE_CORNER must be SS, TT or FF, not '$corner'"
}
set view_corner [dict get {SS slow TT typical FF fast} $corner]
set started [clock milliseconds]
file mkdir $out_dir

proc progress {text} {
  puts [format "model %s, %5.1f s: %s" $::corner [expr {([clock milliseconds] - $::started) / 1000.0}] $text]
}

# Read the cell libraries and the strip's view alone
# The cells serve only the drivers that the constraints set at the ports.
set macro_libraries [list $views/lib/${block}_$view_corner.lib]
read_libraries $corner
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $views/lef/$block.lef
progress "views read"

# Write a harness that holds one strip
# Its ports carry the strip's names, so the strip's constraints apply unchanged.
set file [open $views/verilog/$block.v]
set header [read $file 20000]
close $file
set declarations [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $header]
if {![llength $declarations]} {
  error "$views/verilog/$block.v declares no ports"
}
set names {}
set lines {}
foreach {line direction range name} $declarations {
  lappend names $name
  lappend lines "  $direction $range$name;"
}
set connections [lmap name $names {string cat "." $name "(" $name ")"}]
set harness_file $out_dir/harness.v
set file [open $harness_file w]
puts $file "module ${block}_harness ([join $names {, }]);"
puts $file [join $lines \n]
puts $file "  $block u_strip ([join $connections {, }]);"
puts $file "endmodule"
close $file
read_verilog $harness_file
if {![link_design -no_black_boxes ${block}_harness]} {
  error "the harness does not link to the strip's view"
}
set pin_count [llength [get_pins u_strip/*]]
set port_count [llength [get_ports *]]
if {$pin_count != $port_count} {
  error "the strip's view has $pin_count pins for the netlist's $port_count ports"
}
set master [[ord::get_db] findMaster $block]
if {$master eq "NULL"} {
  error "$views/lef/$block.lef holds no $block"
}
set lef_pins [lsort [lmap term [$master getMTerms] {
  expr {[$term getSigType] in {POWER GROUND} ? [continue] : [$term getName]}
}]]
set liberty_pins [lsort [lmap pin [get_pins u_strip/*] {get_name $pin}]]
if {$lef_pins ne $liberty_pins} {
  error "the abstract's [llength $lef_pins] signal pins differ from the timing view's [llength $liberty_pins]"
}
progress "harness linked, $port_count ports, the same in the abstract"

# Read the functional constraints as the flat run reads them
# The view has no registers, so the budgets count from the clock edge at the strip's pins and the
# comparison moves them to the registers' mean arrival.
read_sdc constraints/hkc_top/func.sdc
set_propagated_clock [all_clocks]
progress "constraints read"

# Write the port slack
write_port_slacks $out_dir/model_$corner.tsv $corner
set file [open $out_dir/model_clock_$corner.tsv w]
puts $file "clock\tcorner\tpin_arrival_ps"
foreach clock {core_clk ring_clk} {
  set arrival [get_property [get_pins u_strip/$clock] arrival_max_rise]
  puts $file [format "%s\t%s\t%.1f" $clock $corner $arrival]
}
close $file
progress "port slack written"
