# hkc_top trim: the last ECO on the routed strip, timed on the extraction that sign-off runs
#
# The ECO times the strip on the router's own extraction, which reads the top's clock trunks about
# 29 ps faster at SS than OpenROAD's extraction of the same DEF (tools/README.rst, Extraction). Run 41
# therefore met setup and hold in the flow and missed them in sign-off by 9.7 and 3.4 ps. Run 44 fed
# the whole ECO with OpenROAD's extraction and rerouted a third of the nets, which moved many paths at
# once. This stage leaves the ECO's layout as it is and changes only the few ends that OpenROAD's
# extraction (make step, trim/eco.spef) shows within the margins below: the launch registers of spine
# paths clocked one level up the tree, and one hold pad on the short branch of each hold miss. Only the
# nets whose pins changed or moved are routed again.

source flow/lib/common.tcl
source flow/hkc_top/stage.tcl

# Time setup at SS alone, as sign-off does; trim_hold.tcl timed hold at FF alone before this session.
set trim_from [expr {[info exists ::env(TRIM_FROM)] ? $::env(TRIM_FROM) : "eco"}]
set trim_stage [expr {[info exists ::env(TRIM_STAGE)] ? $::env(TRIM_STAGE) : "trim"}]

set ::macro_libraries [list $::bank_view_dir/hkc_bank_slow.lib]
read_libraries SS
read_db $build_dir/$trim_from/$block.odb
set_cut_resistances
source $platform_dir/setRC.tcl
set trim_dir $build_dir/$trim_stage
file mkdir $trim_dir
# the wires before the constraints, as in trim_hold.tcl
read_spef $trim_dir/$trim_from.spef
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_dont_use $dont_use
apply_tool_settings
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

# Keep 6 ps of setup and aim past zero at hold as trim_hold.tcl does, since the last routing moves a
# few wires.
set trim_setup_margin 6
# The end banks' spine inputs are budgeted at 550 ps from the bank's mean register clock, and the flat
# timing of the layout before this margin (commit 41bacf9) read the time base's spine into bank 7 at
# 606.3 ps of that budget with 21.2 ps of setup slack at the bank's view, and an input with 45 ps of
# slack there at about 585 ps. In the first round, a spine path into an end bank under this margin moves
# its launch register up the tree as a path under the setup margin does. The second round moves none of
# them, since no hold session follows it: moved there a second time, three such registers loaded the
# upper clock net enough to put two strip inputs 1.9 ps under hold at FF in flat timing.
set trim_end_bank_margin 45
set trim_hold_target [expr {$trim_stage eq "trim" ? 3 : 1}]
set trim_clock_move_hold 30

# A moved register takes the slew of the net that it joins, and sign-off holds every register's clock pin
# to 60 ps at TT. Release 1.1's layout (run 59) put five lease-spine registers on a net of 72 ps there.
# The SS session reads that net's slew within 3 ps of TT's (74.5 against 72.4 ps at the same pins), so
# a register joins the upper net only where the net's worst load reads at most 52 ps at SS; elsewhere it
# gets a clock buffer of its own on the upper net, which gives back part of the gain (the leaf buffer
# drives about 30 registers, its own one) and leaves the register's pin a short, sharp edge.
set trim_clock_slew 52
set trim_clock_cell BUFx4f_ASAP7_75t_SL

# Read the FF session's hold ends and the data pins' hold slack
proc read_tsv {file} {
  set rows {}
  set in [open $file]
  while {[gets $in line] >= 0} {
    lappend rows [split $line \t]
  }
  close $in
  return $rows
}
set hold_ends [read_tsv $trim_dir/hold.tsv]
set d_hold {}
foreach row [read_tsv $trim_dir/d_hold.tsv] {
  dict set d_hold [lindex $row 0] [lindex $row 1]
}

# Write the worst setup ends
proc report_ends {file} {
  set out [open $file w]
  foreach path [find_timing_paths -path_delay max -group_path_count 60 -endpoint_path_count 1] {
    puts $out [format "SS setup %8.2f %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
  close $out
}

# Return the setup paths under a margin (ps, the constraints' unit)
proc setup_paths_under {margin} {
  return [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max $margin]
}

# Return each net's pins with the place of their cells
# A swap of threshold voltage keeps the cell's footprint and pins, so the master is left out.
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set entries {}
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      lappend entries "[$inst getName]/[[$pin getMTerm] getName] [$inst getLocation] [$inst getOrient]"
    }
    dict set pins [$net getName] [lsort $entries]
  }
  return $pins
}

report_ends $trim_dir/before.txt
puts "trim: [llength [setup_paths_under $trim_setup_margin]] setup ends under $trim_setup_margin ps at SS and [llength $hold_ends] hold ends from the FF session"

set before [net_pins]
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# Setup: clock the launch register of each spine path under the margin one level up the tree
# The spine paths into the banks start at the time base's and the lookups' registers, which the tree
# clocks 60 ps after the strip's mean at SS (run 41: 804 ps against 741), and their repeaters' stages
# are wire delay: sizing them up made the path into bank 7 23 ps slower in the first trim run. The
# register moves from its leaf net to the net that drives its leaf buffer, about 40 ps earlier at SS.
# The earlier launch takes hold from the paths out of the register, not into it: its own input hold
# (kept as a guard since run 46) only shows that the register is not a port register of the strip.
set moved {}
set end_bank_paths {}
if {$trim_stage eq "trim"} {
  set end_bank_paths [find_timing_paths -path_delay max -to [get_pins -quiet {u_bank_0/* u_bank_7/*}] \
    -group_path_count 2000 -endpoint_path_count 1 -slack_max $trim_end_bank_margin]
}
foreach path [concat [setup_paths_under $trim_setup_margin] $end_bank_paths] {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  if {[get_property $start is_port] || ![get_property $end is_port] && ![string match u_bank_* [get_full_name $end]]} continue
  # scan ports have the shift mode's budget
  if {[string match *scan* [get_full_name $end]]} continue
  set reg [get_property $start instance]
  set name [get_full_name $reg]
  if {[dict exists $moved $name]} continue
  set clock_pin [get_pins $name/CLK]
  set leaf_net [get_nets -of_objects $clock_pin]
  set leaf_driver [get_pins -of_objects $leaf_net -filter direction==output]
  set leaf_buffer [get_property $leaf_driver instance]
  set upper_net [get_nets -of_objects [get_pins [get_full_name $leaf_buffer]/A]]
  set input_hold [expr {[dict exists $d_hold $name] ? [dict get $d_hold $name] : -1e9}]
  if {$input_hold < $trim_clock_move_hold} {
    puts "trim: $name stays on its leaf, its input has $input_hold ps of hold at FF"
    continue
  }
  if {[string match trim_clock* [get_full_name $leaf_buffer]]} {
    puts "trim: $name has its own clock buffer from an earlier round already"
    continue
  }
  set upper_slew 0.0
  foreach load [get_pins -of_objects $upper_net -filter direction==input] {
    set upper_slew [expr {max($upper_slew, [get_property $load slew_max])}]
  }
  set iterm [[ord::get_db_block] findITerm $name/CLK]
  $iterm disconnect
  $iterm connect [[ord::get_db_block] findNet [get_full_name $upper_net]]
  dict set moved $name [get_full_name $upper_net]
  if {$upper_slew > $trim_clock_slew} {
    insert_buffer -buffer_cell $trim_clock_cell -load_pins [get_pins $name/CLK] -buffer_name trim_clock -net_name trim_clock
    set how [format "through a clock buffer of its own (net slew %.1f ps)" $upper_slew]
  } else {
    set how [format "directly (net slew %.1f ps)" $upper_slew]
  }
  puts "trim: $name clocked from [get_full_name $upper_net] $how in place of [get_full_name $leaf_net] (input hold $input_hold ps at FF)"
}
puts "trim: [dict size $moved] launch registers clocked one level up"

# Setup from the strip's inputs: swap the capture register to low Vt
# The lease queue's registers hang behind their entry gates about 20 ps before the strip's mean clock
# arrival at SS (run 74), and the south inputs' paths into them lose that time: the flat timing of commit
# 41bacf9's layout read lease_data[247] into u_lease.g_queue[1].beat[247] at -1.0 ps. No register before them can move, so the end register takes
# the low-Vt flop of the same footprint, whose setup time at SS is about 10 ps shorter.
set port_swaps 0
foreach path [setup_paths_under $trim_setup_margin] {
  if {![get_property [get_property $path startpoint] is_port]} continue
  set end [get_property $path endpoint]
  if {[get_property $end is_port]} continue
  set reg [get_property $end instance]
  set master [get_name [get_property $reg liberty_cell]]
  if {![regexp {^(SDF\w+)_ASAP7_75t_R$} $master -> base]} continue
  replace_cell $reg ${base}_ASAP7_75t_L
  puts [format "trim: %s to low Vt, %.1f ps of setup from %s" [get_full_name $reg] [get_property $path slack] \
    [get_full_name [get_property $path startpoint]]]
  incr port_swaps
}
puts "trim: $port_swaps registers behind the strip's inputs swapped to low Vt"

# Pad the scan input that each moved register drives
# The earlier launch takes about 26 ps of hold at FF from every path out of the register, and its
# shortest is the scan hop to the next flop of its chain (run 55: three such hops missed by up to
# 3.9 ps). That hop has most of a cycle of setup in every mode, so one hold buffer on it costs nothing.
set scan_pads 0
foreach name [dict keys $moved] {
  foreach output [get_pins -quiet $name/Q*] {
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction==input"]
    foreach load $loads {
      if {![string match */SI [get_full_name $load]]} continue
      insert_buffer -buffer_cell $hold_pad_cell -load_pins $load -buffer_name trim_scan_pad -net_name trim_scan_pad
      incr scan_pads
    }
  }
}
puts "trim: $scan_pads scan inputs padded behind the moved registers"

# Hold: one pad on the short branch of each end that the FF session found
# The pad goes on the first pin back from the end that has the setup slack for it, as the ECO's own
# padding does, so that it delays the short branch alone. An end that needs at most 7 ps gets the
# smallest delay cell, which adds about 8 ps at FF for 15 at SS; a larger need gets the hold buffer,
# about 12 ps at FF for 27 at SS (first trim run). The time_base port registers of run 41 had 11 to
# 28 ps of setup and missed hold by up to 1.3 ps after the first pads, too little room for the hold
# buffer: where no pin has the room, the end's register is swapped to low Vt, whose setup time at SS is
# about 10 ps shorter and whose hold time at FF is within 0.5 ps of regular Vt's (the cell library's
# tables), and the pad goes on its data pin.
set small_pad_cell HB1xp67_ASAP7_75t_SL
set small_pad_gain 7
set pad_cost [dict create $small_pad_cell 15 $hold_pad_cell 27]
set trim_setup_keep 4
set pads 0
set swaps 0
set padded {}
foreach row $hold_ends {
  set end [lindex $row 0]
  set need [expr {$trim_hold_target - [lindex $row 1]}]
  set cell [expr {$need <= $small_pad_gain ? $small_pad_cell : $hold_pad_cell}]
  set room [expr {[dict get $pad_cost $cell] + $trim_setup_keep}]
  set chosen ""
  foreach try {1 2} {
    foreach name [lrange $row 2 end] {
      set pin [get_pins -quiet $name]
      if {![llength $pin]} continue
      if {[get_property $pin slack_max] >= $room} {
        set chosen $name
        break
      }
    }
    if {$chosen ne "" || $try == 2} break
    set reg [get_property [get_pins $end] instance]
    set master [get_name [get_property $reg liberty_cell]]
    if {![regexp {^(SDF\w+)_ASAP7_75t_R$} $master -> base]} break
    replace_cell $reg ${base}_ASAP7_75t_L
    incr swaps
  }
  if {$chosen eq ""} {
    puts "trim: $end keeps [lindex $row 1] ps of hold, no pin has $room ps of setup"
    continue
  }
  if {[dict exists $padded $chosen]} continue
  insert_buffer -buffer_cell $cell -load_pins [get_pins $chosen] -buffer_name trim_hold_pad -net_name trim_hold_pad
  dict set padded $chosen 1
  incr pads
}
puts "trim: $pads hold pads, $swaps registers swapped to low Vt"

report_ends $trim_dir/edited.txt
puts "trim: [llength [setup_paths_under 0]] setup ends under zero at SS after the edits, new nets unextracted"

# Legalize the new cells, and route every net whose pins changed or moved
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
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
puts "trim: $changed nets to route again"
global_route -end_incremental
detailed_route -output_drc $trim_dir/drc.rpt -bottom_routing_layer $min_layer -top_routing_layer $max_layer -verbose 1

check_antennas -report_file $trim_dir/antenna.rpt
check_placement
save_stage $trim_stage
