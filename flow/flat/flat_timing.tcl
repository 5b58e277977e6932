# Flat timing of the top and its banks

source flow/lib/common.tcl
source flow/flat/budgets.tcl

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
if {$mode ni {func mbist shift} || $corner ni {SS FF}} {
  error "FLAT_MODE must be func, mbist or shift and FLAT_CORNER SS or FF, not '$mode' and '$corner'"
}
set out_dir $::env(FLAT_OUT)/${mode}_[string tolower $corner]
file mkdir $out_dir
set started [clock milliseconds]
set banks {}
for {set index 0} {$index < $bank_count} {incr index} {
  lappend banks u_bank_$index
}

# Print a progress line
proc progress {text} {
  puts [format "flat %s %s, %5.1f s: %s" $::mode $::corner \
    [expr {([clock milliseconds] - $::started) / 1000.0}] $text]
}

# Return a pin time, empty where none
proc pin_time {pin property} {
  set value [get_property $pin $property]
  if {[string match -nocase *inf* $value]} {
    return ""
  }
  return $value
}

# Read one corner's libraries
# Leave out the bank's Liberty view, because the copies are linked from the bank netlist.
set macro_libraries [list $platform_dir/lib/NLDM/fakeram_256x128.lib]
read_libraries $corner
progress "libraries read"

# Link over the bank netlist
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_BANK_NETLIST)
if {![link_design -no_black_boxes hkc_top]} {
  error "a cell of the netlists is in no Liberty file of corner $corner"
}
foreach bank $banks {
  if {![llength [get_cells -quiet $bank/*]]} {
    error "$bank holds no cells: the bank netlist was not linked into it"
  }
}
progress "linked [sta::network_leaf_instance_count] cells"

# Read the parasitics
read_spef $::env(FLAT_TOP_SPEF)
foreach bank $banks {
  read_spef -path $bank $::env(FLAT_BANK_SPEF)
}
progress "parasitics read"

# Count the top's port budgets from the top's own registers
# The constraints take the register nearest the mean clock arrival of the sinks that they find. In the
# top's sign-off the banks are macros and no sinks, so the mean is the top's own. Here the banks' 73,600
# registers would join it and move the reference register, and the top's port paths read up to 6 ps of
# setup and 7 ps of hold from sign-off on run 48. After each reading of the budget procedures, their
# sink list is cut to the registers outside the banks.
proc top_sinks_only {command args} {
  if {![string match *sdc.tcl* $command] || [info commands ::clock_arrival::sinks] eq ""} {
    return
  }
  if {[info commands ::clock_arrival::all_sinks] ne ""} {
    rename ::clock_arrival::all_sinks ""
  }
  rename ::clock_arrival::sinks ::clock_arrival::all_sinks
  proc ::clock_arrival::sinks {clock} {
    set found {}
    dict for {corner pins} [::clock_arrival::all_sinks $clock] {
      dict for {pin time} $pins {
        if {![string match u_bank_* [get_full_name $pin]]} {
          dict set found $corner $pin $time
        }
      }
    }
    return $found
  }
}
trace add execution source leave top_sinks_only

# Read the top's constraints
set ::clock_tree_built 1
read_sdc constraints/hkc_top/$mode.sdc
if {[info commands ::clock_arrival::all_sinks] eq ""} {
  error "the top's constraints read no budget procedures, so their sinks were not cut to the top's registers"
}
set_propagated_clock [all_clocks]

# Apply the bank's exceptions
# Set the SRAM derate and the bank's synchronizer and handshake bounds on each
# copy as the bank's constraints do, because the top's constraints stop at its pins.
set sram [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay $sram
set_timing_derate -late 1.10 -cell_delay $sram
set crossing_bound [get_property [get_clocks core_clk] period]
foreach bank $banks {
  set first_stages [get_pins -quiet $bank/*.meta*/D]
  if {[llength $first_stages]} {
    set_max_delay $crossing_bound -ignore_clock_latency -to $first_stages
    set_false_path -hold -to $first_stages
  }
  set crossings {}
  foreach cell [get_cells -quiet $bank/*_cdc.hold*] {
    lappend crossings [regsub {\.hold.*} [get_full_name $cell] {}]
  }
  foreach crossing [lsort -unique $crossings] {
    set held [get_cells -quiet $crossing.hold*]
    set captured [get_cells -quiet $crossing.dst_data*]
    if {[llength $held] && [llength $captured]} {
      set_max_delay $crossing_bound -ignore_clock_latency -from $held -to $captured
      set_false_path -hold -from $held -to $captured
    }
  }
}
progress "constraints read"

# Sum the slack
set setup_wns [expr {1e12 * [sta::worst_slack_cmd max]}]
set setup_tns [expr {1e12 * [sta::total_negative_slack_cmd max]}]
set setup_failing [sta::endpoint_violation_count max]
set hold_wns [expr {1e12 * [sta::worst_slack_cmd min]}]
set hold_tns [expr {1e12 * [sta::total_negative_slack_cmd min]}]
set hold_failing [sta::endpoint_violation_count min]
progress [format "setup WNS %.1f ps, hold WNS %.1f ps" $setup_wns $hold_wns]

# Sort the unannotated drivers
# Count drivers of no load and tie cells apart, because they carry no timing.
report_parasitic_annotation -report_unannotated > $out_dir/unannotated.txt
set file [open $out_dir/unannotated.txt]
set lines [split [string trim [read $file]] \n]
close $file
set unannotated {}
set dangling 0
set tied 0
set section ""
foreach line $lines {
  set line [string trim $line]
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count section]} {
    continue
  }
  if {$section eq "" || ![llength [set pin [get_pins -quiet $line]]]} {
    error "unannotated.txt: unexpected line '$line'"
  }
  set net [get_nets -quiet -of_objects $pin]
  set loads [expr {[llength $net] ? [get_pins -quiet -of_objects $net -filter "direction == input"] : {}}]
  if {![llength $loads]} {
    incr dangling
  } elseif {[string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} {
    incr tied
  } else {
    lappend unannotated "$section\t$line"
  }
}
progress "[llength $unannotated] unannotated drivers with loads, $dangling without loads, $tied tie cells"

# Append a line to a report
proc append_line {path text} {
  set channel [open $path a]
  puts $channel $text
  close $channel
}

# Write path ends as rows
proc write_ends {channel kind scope ends} {
  set rank 0
  foreach end $ends {
    incr rank
    puts $channel [format "%s\t%s\t%d\t%.2f\t%s\t%s\t%s" $kind $scope $rank [get_property $end slack] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] \
      [get_name [get_property $end endpoint_clock]]]
  }
}

# Write the worst paths
set path_count $::env(FLAT_PATH_COUNT)
set paths [open $out_dir/paths.tsv w]
puts $paths "kind\tscope\trank\tslack\tstartpoint\tendpoint\tclock"
foreach {kind side} {setup max hold min} {
  set ends [lrange [find_timing_paths -path_delay $side -group_path_count $path_count -sort_by_slack] 0 [expr {$path_count - 1}]]
  write_ends $paths $kind all $ends
  report_checks -path_delay $side -group_path_count 3 -sort_by_slack -digits 1 > $out_dir/${kind}_paths.txt
}

# Write the boundary paths
set boundary_report $out_dir/boundary_paths.txt
file delete $boundary_report
foreach bank $banks {
  foreach direction {input output} {
    set through [bank_ports $bank $direction]
    set scope "$bank [expr {$direction eq "input" ? "in" : "out"}]"
    foreach {kind side} {setup max hold min} {
      set ends [lrange [find_timing_paths -through $through -path_delay $side -group_path_count 1 -sort_by_slack] 0 0]
      write_ends $paths $kind $scope $ends
      if {[llength $ends]} {
        append_line $boundary_report "$kind, $scope"
        report_checks -through $through -path_delay $side -group_path_count 1 -sort_by_slack -digits 1 >> $boundary_report
      }
    }
  }
}
close $paths
progress "worst paths written"

# Measure the clock arrivals
set clocks [open $out_dir/clocks.tsv w]
puts $clocks "clock\tscope\tregisters\tearliest\tmean\tlatest\tspread"
foreach clock {core_clk ring_clk} {
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set early [pin_time $pin arrival_min_rise]
    set late [pin_time $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
      continue
    }
    set name [get_full_name $pin]
    set scope [expr {[regexp {^(u_bank_\d+)/} $name -> bank] ? $bank : "top"}]
    dict lappend arrivals $scope [expr {($early + $late) / 2}]
  }
  foreach scope [concat top $banks] {
    if {![dict exists $arrivals $scope]} {
      error "no register of $scope has a $clock arrival"
    }
    set times [dict get $arrivals $scope]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set earliest [tcl::mathfunc::min {*}$times]
    set latest [tcl::mathfunc::max {*}$times]
    dict set ::mean_arrival $clock $scope $mean
    puts $clocks [format "%s\t%s\t%d\t%.2f\t%.2f\t%.2f\t%.2f" $clock $scope [llength $times] \
      $earliest $mean $latest [expr {$latest - $earliest}]]
  }
}
close $clocks
progress "clock arrivals written"

# Measure the budget use
write_budget_use $out_dir/budgets.tsv $banks constraints/hkc_bank/$mode.sdc
progress "budget use written"

# Write the session figures
set session [open $out_dir/session.tsv w]
foreach {key value} [list \
    mode $mode corner $corner top_netlist $::env(FLAT_TOP_NETLIST) top_spef $::env(FLAT_TOP_SPEF) \
    bank_netlist $::env(FLAT_BANK_NETLIST) bank_spef $::env(FLAT_BANK_SPEF) \
    cells [sta::network_leaf_instance_count] \
    setup_wns [format %.2f $setup_wns] setup_tns [format %.2f $setup_tns] setup_failing $setup_failing \
    hold_wns [format %.2f $hold_wns] hold_tns [format %.2f $hold_tns] hold_failing $hold_failing \
    unannotated [llength $unannotated] dangling $dangling tied $tied \
    seconds [format %.1f [expr {([clock milliseconds] - $started) / 1000.0}]]] {
  puts $session "$key\t$value"
}
foreach line $unannotated {
  puts $session "unannotated_driver\t$line"
}
close $session
progress "done"
