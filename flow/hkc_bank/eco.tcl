# hkc_bank ECO on the routed block

source flow/lib/common.tcl

set ::clock_tree_built 1
open_stage route corners
set_propagated_clock [all_clocks]
set_dont_use $dont_use
apply_tool_settings
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
file mkdir $build_dir/eco

# Time the routed wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco/before.spef
read_spef $build_dir/eco/before.spef
report_checks -path_delay max -group_path_count 5 -format end > $build_dir/eco/before.txt
report_checks -path_delay min -group_path_count 5 -format end >> $build_dir/eco/before.txt
report_check_types -max_slew -max_capacitance -violators >> $build_dir/eco/before.txt

# Return each net's pins with the master and place of their cells
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set entries {}
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      lappend entries "[$inst getName]/[[$pin getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    dict set pins [$net getName] [lsort $entries]
  }
  return $pins
}

# Repair slew, setup and hold on the extracted wires
# Setup is repaired again after hold, because hold buffers on the input
# ports take setup slack from the same paths.
set before [net_pins]
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_design

# Size up the clock buffers that drive their loads slower than the tree's aim
# The tree aims at the slew set in clock.tcl at SS, but release 1.3's bank (run 71) kept one BUFx4 at
# 82.7 ps on 23.6 fF of leaf buffers. Its branch came 45 ps after the port registers' mean arrival at SS,
# past the 41.65 ps that sign-off allows. The next size of the tree's own buffers is taken until the
# output's slew is within the aim; repair_design leaves clock nets alone.
source flow/hkc_bank/clock.tcl
set sized_clock_buffers 0
for {set round 0} {$round < [llength $clock_buffers]} {incr round} {
  set slow {}
  foreach inst [[ord::get_db_block] getInsts] {
    set index [lsearch -exact $clock_buffers [[$inst getMaster] getName]]
    if {![string match clkbuf_* [$inst getName]] || $index < 0 || $index == [llength $clock_buffers] - 1} continue
    if {[get_property [get_pins [$inst getName]/Y] slew_max] > $clock_max_slew} {
      lappend slow $inst [lindex $clock_buffers [expr {$index + 1}]]
    }
  }
  if {![llength $slow]} {
    break
  }
  foreach {inst master} $slow {
    puts [format "eco: clock buffer %s from %s to %s, %.1f ps at its output" [$inst getName] \
      [[$inst getMaster] getName] $master [get_property [get_pins [$inst getName]/Y] slew_max]]
    $inst swapMaster [[ord::get_db] findMaster $master]
    incr sized_clock_buffers
  }
}
puts "eco: $sized_clock_buffers clock buffers sized up"

# Give late-enabled clock gates the low-threshold flavour first
# The RTL instantiates the regular-threshold gate, whose enable setup is about 60 ps at SS against about 38 ps
# in the low-threshold flavour of the same footprint. The lease queue's input gate takes its enable from the
# lop_valid pin, and that setup time was all of its miss at the routed stage (-11.8 ps). The low-threshold gate
# also passes the clock sooner, so the registers behind it move toward the mean arrival instead of away from it.
set fast_gates 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(ICG\w+_ASAP7_75t_)(R|L)$} $master -> base]} continue
  if {[get_property [get_pins "[$inst getName]/ENA"] slack_max] < $setup_margin} {
    $inst swapMaster [[ord::get_db] findMaster ${base}SL]
    incr fast_gates
  }
}
puts "eco: $fast_gates clock gates to the low threshold"

# Move late-enabled clock gates toward the registers' mean clock arrival
# A gate sits high in the tree, so its clock pin leads the mean arrival that the port budgets count from,
# and an enable straight from a spine port misses setup there however its wire is drawn. A clock buffer
# ahead of the gate's clock pin delays the gate and the registers behind it.
for {set round 0} {$round < $gate_skew_rounds} {incr round} {
  set late {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set enable [get_pins "[$inst getName]/ENA"]
    if {[get_property $enable slack_max] < $setup_margin} {
      lappend late "[$inst getName]/CLK"
    }
  }
  if {![llength $late]} {
    break
  }
  foreach pin $late {
    insert_buffer -buffer_cell $gate_skew_cell -load_pins [get_pins $pin] -buffer_name gate_skew -net_name gate_skew
  }
  puts "eco: gate skew round $round, [llength $late] clock gates"
}
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup -setup_margin $setup_margin

# Pad the data pins that repair leaves inside the hold margin
# The gate skew above delays the lease queue's registers, and repair then left a spine input 2 ps over its
# hold check at FF, which sign-off read as a miss of 1.4 ps. A buffer at the data pin delays that branch
# alone, where the pin has setup slack to give.
set pad_cell BUFx2_ASAP7_75t_R
set pad_setup_slack 60
for {set round 0} {$round < 4} {incr round} {
  set pins {}
  foreach path [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 -slack_max $hold_margin] {
    set pin [get_property $path endpoint]
    if {[get_property $pin slack_max] > $pad_setup_slack} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    break
  }
  foreach pin $pins {
    insert_buffer -buffer_cell $pad_cell -load_pins $pin -buffer_name hold_pad -net_name hold_pad
  }
  puts "eco: hold pad round $round, [llength $pins] data pins"
}

# Legalize only new and resized cells
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# End no scan chain on a synchronizer's first stage
# The stitch can leave two first stages side by side at a chain's east end, and the last then drives
# scan_out as well as its second stage, which the crossing checks refuse. Move the chain's last flop that
# is no first stage behind them. Only scan inputs and the port's path change hands, since each flop's one
# output also carries its function.
proc first_stage {inst} {
  return [string match {*_sync.meta*} [$inst getName]]
}

# follow a scan path back through buffers: the flop output that drives it and the input it reaches
proc scan_source {sink} {
  while {1} {
    set net [$sink getNet]
    if {$net eq "NULL"} {
      return [list NULL $sink]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list NULL $sink]
    }
    if {[[$driver getMTerm] getName] eq "QN"} {
      return [list $driver $sink]
    }
    set input NULL
    foreach term [[$driver getInst] getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
        set input $term
      }
    }
    if {$input eq "NULL"} {
      return [list NULL $sink]
    }
    set sink $input
  }
}

set moved_ends 0
foreach port [[ord::get_db_block] getBTerms] {
  if {![string match {scan_out*} [$port getName]]} continue
  set tail {}
  lassign [scan_source $port] output port_sink
  while {$output ne "NULL" && [first_stage [$output getInst]]} {
    lappend tail [$output getInst]
    lassign [scan_source [[$output getInst] findITerm SI]] output
  }
  if {![llength $tail] || $output eq "NULL"} continue
  set last [$output getInst]
  set first [lindex $tail end]

  set last_input [[$last findITerm SI] getNet]
  set first_input [[$first findITerm SI] getNet]
  set end_net [$port_sink getNet]
  [$first findITerm SI] disconnect
  [$first findITerm SI] connect $last_input
  [$last findITerm SI] disconnect
  [$last findITerm SI] connect $end_net
  $port_sink disconnect
  $port_sink connect $first_input
  puts "eco: [$port getName] ends on [$last getName] behind [llength $tail] synchronizer first stages"
  incr moved_ends
}
puts "eco: $moved_ends scan chain ends moved off synchronizer first stages"

# Take the wires off every net whose pins changed or moved
set after [net_pins]
set changed 0
foreach net [[ord::get_db_block] getNets] {
  set name [$net getName]
  if {[$net isSpecial] || ([dict exists $before $name] && [dict get $before $name] eq [dict get $after $name])} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr changed
}
puts "eco: $changed nets to route again"
global_route -end_incremental

# Route what changed
detailed_route -output_drc $build_dir/eco/drc.rpt \
  -bottom_routing_layer $min_layer -top_routing_layer $max_layer -verbose 1
check_placement

save_stage eco

# Time the routed wires again
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco/$block.spef
read_spef $build_dir/eco/$block.spef
report_stage eco
