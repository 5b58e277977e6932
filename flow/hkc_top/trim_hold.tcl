# hkc_top trim, hold analysis: the ECO's layout at FF alone, as sign-off times it
#
# Sign-off times each corner in a session of its own, so this session writes, for trim.tcl, which times
# setup at SS alone:
#   hold.tsv    each end under the hold target: end, slack (ps), the input pins back along its path
#   d_hold.tsv  each register's data pin: register, hold slack (ps)

source flow/lib/common.tcl
source flow/hkc_top/stage.tcl

# A second round (TRIM_FROM=balance, TRIM_STAGE=trim2) times the first round's routed layout after the balance stage.
set trim_from [expr {[info exists ::env(TRIM_FROM)] ? $::env(TRIM_FROM) : "eco"}]
set trim_stage [expr {[info exists ::env(TRIM_STAGE)] ? $::env(TRIM_STAGE) : "trim"}]

set ::macro_libraries [list $::bank_view_dir/hkc_bank_fast.lib]
read_libraries FF
read_db $build_dir/$trim_from/$block.odb
set_cut_resistances
set trim_dir $build_dir/$trim_stage
# Read the wires before the constraints, whose port budgets take the register nearest the mean clock
# arrival as they find it: read after, the budgets kept a register that the placed wires put near the
# mean, 807 ps at SS against sign-off's, and the time_base ports read 185 ps less setup than sign-off.
read_spef $trim_dir/$trim_from.spef
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Aim 3 ps past zero, since the last routing moves a few wires. The second round routes a few dozen
# nets again, so it aims 1 ps past zero: at 3 ps it padded a time_base port register that kept 2.98 ps
# of hold, and the pad cost that register 17 ps of setup (run 58).
set hold_target [expr {$trim_stage eq "trim" ? 3 : 1}]

set out [open $trim_dir/hold.tsv.new w]
set ends 0
foreach path [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 -slack_max $hold_target] {
  set pins {}
  foreach point [lreverse [get_property $path points]] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "input" || [get_property $pin is_port]} continue
    lappend pins [get_full_name $pin]
  }
  puts $out [join [list [get_full_name [get_property $path endpoint]] [get_property $path slack] {*}$pins] \t]
  incr ends
}
close $out
file rename -force $trim_dir/hold.tsv.new $trim_dir/hold.tsv

set out [open $trim_dir/d_hold.tsv.new w]
foreach pin [get_pins -hierarchical */D] {
  set slack [get_property $pin slack_min]
  if {[string match -nocase *inf* $slack]} continue
  puts $out "[get_full_name [get_property $pin instance]]\t$slack"
}
close $out
file rename -force $trim_dir/d_hold.tsv.new $trim_dir/d_hold.tsv
puts "trim_hold: $ends ends under $hold_target ps of hold at FF"
