# hkc_top balance: threshold-voltage swaps on the clock tree of the first trim round's layout
#
# Two figures of the strip depend on where the top's tree brings a few clock pins, and both are judged
# in flat timing at SS: the skew between the earliest and latest registers of both levels, and the
# end banks' spine inputs in the bank's port budgets, which count from the bank's own mean register
# clock. On release 1.4's layout (run 74), the earliest registers of both levels were the lease spine's
# 388 registers, behind the lease spine gate that the clock stage hangs high on the tree (668.0 ps,
# midway between early and late; the next, the lookups' spine registers, from 698.4 ps), and the latest
# were bank 1's (858.2 ps). The worst end-bank spine input was lop_data[315] at bank 7, 587.7 ps of its
# 550, launched by one of those lease registers, while bank 7's latest register came at 844.2 ps.
#
# This stage delays both ends of that spine by swapping clock buffers from the super-low to the
# low threshold voltage. A swap keeps the cell's footprint and pins, so every wire stays as it is and no
# net is routed again. The second trim round follows, and its hold session sees the new tree.
#   - The buffer at the lease spine gate's output, which drives the gate's whole branch, takes the low
#     threshold voltage: its registers come later by about 6 ps at SS and 1.4 ps at FF, which moves the
#     earliest registers of both levels and costs the spine's paths the same amount.
#   - Bank 7's clock pin comes later by the buffers that drive it alone: about 11 ps at SS and 2 ps at
#     FF, which gives its spine inputs that much more of their budget and stays under the latest bank.
# Flat timing of run 74's layout with these swaps (a what-if session, replace_cell on the same wires)
# read 184.5 ps of skew, the spine input at 583.2 ps, the same 64 budget lines over and setup +5.3 ps
# at SS; its hold at FF lost 0.9 ps on two strip inputs, since the port budgets' reference register
# moved, which is why the trim's second round comes after this stage.
# Bank 0 is left as it is: its scan inputs' early use (-27.0 ps at SS) would fall further.

source flow/lib/common.tcl
source flow/hkc_top/stage.tcl

set ::macro_libraries [list $::bank_view_dir/hkc_bank_slow.lib]
read_libraries SS
read_db $build_dir/trim/$block.odb
set_cut_resistances
source $platform_dir/setRC.tcl
set balance_dir $build_dir/balance
file mkdir $balance_dir
# the wires before the constraints, as in trim_hold.tcl
read_spef $balance_dir/trim.spef
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

set balance_gate u_lease.u_spine_gate.u_cell
set balance_bank u_bank_7
# Bank 7's pin must stay this far ahead of the latest other bank's pin at SS, so that its latest
# register stays under that bank's (the banks' trees are the same, and a pin's slew changes the
# bank's own insertion by under a picosecond here).
set balance_bank_guard 5.0

# Return the low-threshold-voltage twin of a super-low-threshold-voltage clock buffer
proc slower_master {inst} {
  set master [get_name [get_property $inst liberty_cell]]
  if {![regexp {^(BUF\w+)_ASAP7_75t_SL$} $master -> base]} {
    error "balance: [get_full_name $inst] is a $master, not a super-low-threshold-voltage clock buffer"
  }
  return ${base}_ASAP7_75t_L
}

# Return the registers' clock pins behind a clock gate's output
proc gated_clock_pins {gate} {
  set pins {}
  foreach end [get_fanout -from [get_pins $gate/GCLK] -flat -endpoints_only] {
    if {[get_property $end is_register_clock]} {
      lappend pins $end
    }
  }
  return $pins
}

# Return the earliest and latest late arrival at a list of pins
proc arrival_span {pins} {
  set times [lmap pin $pins {get_property $pin arrival_max_rise}]
  list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}

# Return the worst setup slack of the paths from registers, given by their clock pins
proc worst_from {clock_pins} {
  set cells [lmap pin $clock_pins {get_property $pin instance}]
  set path [find_timing_paths -path_delay max -from $cells -group_path_count 1]
  if {![llength $path]} {
    error "balance: no timed path from the registers"
  }
  get_property [lindex $path 0] slack
}

# The lease spine gate's branch
set gate_out [get_nets -of_objects [get_pins $balance_gate/GCLK]]
set gate_loads [get_pins -of_objects $gate_out -filter direction==input]
if {[llength $gate_loads] != 1} {
  error "balance: $balance_gate drives [llength $gate_loads] pins, not the one buffer of its branch"
}
set branch_buffer [get_property [lindex $gate_loads 0] instance]
set spine_pins [gated_clock_pins $balance_gate]
lassign [arrival_span $spine_pins] spine_early spine_late
set spine_slack [worst_from $spine_pins]

# Bank 7's pin and the buffers that drive it alone
set bank_pin [get_pins $balance_bank/core_clk]
set bank_before [get_property $bank_pin arrival_max_rise]
set chain {}
set net [get_nets -of_objects $bank_pin]
while {[llength [get_pins -of_objects $net -filter direction==input]] == 1} {
  set driver [get_pins -quiet -of_objects $net -filter direction==output]
  if {![llength $driver]} break
  set buffer [get_property $driver instance]
  if {![string match BUF* [get_name [get_property $buffer liberty_cell]]]} break
  lappend chain $buffer
  set net [get_nets -of_objects [get_pins [get_full_name $buffer]/A]]
}
if {![llength $chain]} {
  error "balance: no buffer drives $balance_bank/core_clk alone"
}
set latest_other 0.0
foreach pin [get_pins u_bank_*/core_clk] {
  if {[get_full_name $pin] ne "$balance_bank/core_clk"} {
    set latest_other [expr {max($latest_other, [get_property $pin arrival_max_rise])}]
  }
}

# Swap
set swaps [list $branch_buffer {*}$chain]
foreach inst $swaps {
  set from [get_name [get_property $inst liberty_cell]]
  set to [slower_master $inst]
  replace_cell $inst $to
  puts "balance: [get_full_name $inst] from $from to $to"
}

lassign [arrival_span $spine_pins] spine_early_after spine_late_after
set spine_slack_after [worst_from $spine_pins]
set bank_after [get_property $bank_pin arrival_max_rise]
set report [list \
  [format "lease spine registers (%d): late arrival %.1f to %.1f ps at SS, now %.1f to %.1f ps" \
    [llength $spine_pins] $spine_early $spine_late $spine_early_after $spine_late_after] \
  [format "lease spine registers: worst setup slack %.1f ps at SS, now %.1f ps (bank views)" $spine_slack $spine_slack_after] \
  [format "%s/core_clk: %.1f ps at SS, now %.1f ps, by %d buffers; latest other bank pin %.1f ps" \
    $balance_bank $bank_before $bank_after [llength $chain] $latest_other]]
foreach line $report {
  puts "balance: $line"
}
set file [open $balance_dir/report.txt w]
puts $file [join $report \n]
close $file
if {$bank_after > $latest_other - $balance_bank_guard} {
  error [format "balance: %s/core_clk at %.1f ps comes within %.1f ps of the latest other bank pin (%.1f ps)" \
    $balance_bank $bank_after $balance_bank_guard $latest_other]
}
if {$spine_early_after <= $spine_early} {
  error "balance: the lease spine registers did not come later"
}

save_stage balance
