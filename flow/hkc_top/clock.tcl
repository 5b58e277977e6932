# hkc_top clock tree

source flow/lib/common.tcl
source flow/hkc_top/stage.tcl

open_top_stage place
set_dont_use $dont_use
if {[info exists ::env(TOP_REPAIR_HOOK)] && $::env(TOP_REPAIR_HOOK) ne ""} {
  source $::env(TOP_REPAIR_HOOK)
}
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
file mkdir $build_dir/clock

# price clock wires on M5, where the trunk runs east from the west pins
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# build the trunks and leaf trees of both clocks
# The banks are sinks with the insertion delay of their own trees from their views, so the builder
# clocks their pins that much ahead of the centre registers.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -balance_levels {*}[tool_options clock_tree_synthesis]

# read the constraints again, so that port budgets count from the port registers' mean arrival
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# clock the spine registers early by hanging each spine gate higher on the tree
# The spine paths to the end banks are the longest on the strip, and they missed setup by 25 ps at SS
# (run 39), while the paths into the spine registers had 157 ps to spare. Each spine gate moves up the
# tree by the delay of the gate and its own branch, to the highest clock net whose arrival is no earlier
# than its own less that delay. Hold behind the gate is repaired on the routed wires.
proc register_clock_arrival {pin} {
  set latest 0.0
  foreach end [get_fanout -from $pin -flat -endpoints_only] {
    if {[get_property $end is_register_clock]} {
      set latest [expr {max($latest, [get_property $end arrival_max_rise])}]
    }
  }
  return $latest
}

foreach gate [get_cells -hierarchical *.u_spine_gate.u_cell] {
  set name [get_full_name $gate]
  set gate_arrival [get_property [get_pins $name/CLK] arrival_max_rise]
  set branch [expr {[register_clock_arrival [get_pins $name/GCLK]] - $gate_arrival}]
  set target [expr {$gate_arrival - $branch}]
  set clock_pin [[ord::get_db_block] findITerm $name/CLK]
  set old_net [$clock_pin getNet]
  set net $old_net
  set chosen $net
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set buffer [$driver getInst]
    set input NULL
    foreach term [$buffer getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
        set input $term
      }
    }
    if {$input eq "NULL" || [[$input getNet] getSigType] ne "CLOCK" && ![string match clk* [[$input getNet] getName]]} break
    set arrival [get_property [get_pins [$buffer getName]/[[$input getMTerm] getName]] arrival_max_rise]
    if {$arrival < $target} break
    set net [$input getNet]
    set chosen $net
  }
  if {$chosen ne $old_net} {
    $clock_pin disconnect
    $clock_pin connect $chosen

    # take off the buffers left without a load
    set net $old_net
    while {[llength [$net getITerms]] == 1 && [$net getFirstOutput] ne "NULL"} {
      set buffer [[$net getFirstOutput] getInst]
      set input_net NULL
      foreach term [$buffer getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
          set input_net [$term getNet]
        }
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      if {$input_net eq "NULL"} break
      set net $input_net
    }
  }
  puts [format "clock: %s branch %.1f ps, clock pin from %.1f ps to net %s" $name $branch $gate_arrival [$chosen getName]]
}
estimate_parasitics -placement
foreach gate [get_cells -hierarchical *.u_spine_gate.u_cell] {
  puts [format "clock: %s spine registers at %.1f ps" [get_full_name $gate] \
    [register_clock_arrival [get_pins [get_full_name $gate]/GCLK]]]
}

# spread the builder's delay chains along the band
# The builder delays the centre registers' branch behind the banks' early pins with a chain of buffers that
# each drive the next one alone, and stacks the chain in a few square microns: release 1.1's layout (run 59)
# had 16 such buffers within 3 by 1.4 um at the strip's centre, and its worst static drop there, 14.4 mV on
# VDD (2.06% against the top's 2%), where the band around it read 12.3 mV. Each chain of four or more such
# buffers is laid out along its row, in chain order, one pitch apart and centred where it was; the legalizer
# then finds each its site. The hops of a few microns add well under a picosecond each.
set chain_pitch 2.7
set chain_reach 10.0
set members {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set out [$inst findITerm Y]
  set in [$inst findITerm A]
  if {$out eq "NULL" || $in eq "NULL" || [$out getNet] eq "NULL" || [$in getNet] eq "NULL"} continue
  if {[llength [[$out getNet] getITerms]] != 2} continue
  set driver [[$in getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} continue
  lassign [$inst getLocation] x y
  lassign [[$driver getInst] getLocation] dx dy
  if {abs($x - $dx) + abs($y - $dy) > $chain_reach * [dbu]} continue
  dict set members [$inst getName] [[$driver getInst] getName]
}
# follow each chain from its first member, whose driver is not a member
set chains {}
dict for {name driver} $members {
  if {[dict exists $members $driver]} continue
  set chain [list $name]
  set next $name
  while {1} {
    set load [[[[[ord::get_db_block] findInst $next] findITerm Y] getNet] getITerms]
    set follower ""
    foreach term $load {
      if {[$term isOutputSignal]} continue
      set candidate [[$term getInst] getName]
      if {[dict exists $members $candidate]} {
        set follower $candidate
      }
    }
    if {$follower eq ""} break
    lappend chain $follower
    set next $follower
  }
  if {[llength $chain] >= 4} {
    lappend chains $chain
  }
}
foreach chain $chains {
  set sx 0
  set sy 0
  foreach name $chain {
    lassign [[[ord::get_db_block] findInst $name] getLocation] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set n [llength $chain]
  set cx [expr {$sx / $n}]
  set cy [expr {$sy / $n}]
  # keep the row inside the core
  set core [[ord::get_db_block] getCoreArea]
  set half [expr {($n - 1) / 2.0 * $chain_pitch * [dbu]}]
  set cx [expr {max($cx, [$core xMin] + $half + [dbu])}]
  set cx [expr {min($cx, [$core xMax] - $half - 3 * [dbu])}]
  set i 0
  foreach name $chain {
    set inst [[ord::get_db_block] findInst $name]
    $inst setLocation [expr {round($cx + ($i - ($n - 1) / 2.0) * $chain_pitch * [dbu])}] $cy
    incr i
  }
  puts [format "clock: delay chain of %d buffers from %s spread over %.1f um at (%.1f, %.1f)" $n [lindex $chain 0] \
    [expr {($n - 1) * $chain_pitch}] [expr {double($cx) / [dbu]}] [expr {double($cy) / [dbu]}]]
}
estimate_parasitics -placement

# repair setup at SS
# Hold is repaired on the routed strip's extracted wires. Hold chains added here
# sat on the reset and BIST paths that the routes then made setup-critical.
repair_timing -setup -setup_margin 0
detailed_placement
optimize_mirroring
check_placement

save_stage clock
estimate_parasitics -placement
report_stage clock

# list every clock sink with its arrival and slew at SS, for the skew report
set sinks [open $build_dir/clock/sinks.tsv w]
puts $sinks "clock\tpin\tkind\tx\ty\tarrival\tslew"
foreach clock {core_clk ring_clk} {
  foreach pin [get_pins -hierarchical * -filter is_register_clock] {
    if {$clock ni [lmap each [get_property $pin clocks] {get_name $each}]} continue
    set inst [sta::sta_to_db_inst [get_property $pin instance]]
    set kind [expr {[[$inst getMaster] isBlock] ? "bank" : "register"}]
    lassign [$inst getLocation] x y
    puts $sinks [format "%s\t%s\t%s\t%.1f\t%.1f\t%.1f\t%.1f" $clock [get_full_name $pin] $kind \
      [expr {double($x) / [dbu]}] [expr {double($y) / [dbu]}] \
      [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]]
  }
}
close $sinks
