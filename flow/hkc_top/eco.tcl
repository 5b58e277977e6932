# hkc_top ECO on the routed strip

source flow/lib/common.tcl
source flow/hkc_top/stage.tcl

# Leave mbist_mode free, so that the repairs below also see the MBIST start paths, which the
# functional mode blocks. Left free from placement on, it moved the tree and cost the lease
# acknowledgment ports 43 ps at SS (run 57).
set ::mbist_free 1
open_top_stage route
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_dont_use $dont_use
apply_tool_settings
if {[info exists ::env(TOP_REPAIR_HOOK)] && $::env(TOP_REPAIR_HOOK) ne ""} {
  source $::env(TOP_REPAIR_HOOK)
}
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
file mkdir $build_dir/eco

# time the routed wires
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

set before [net_pins]
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# Pad port hold once per input bit, ahead of its fanout
# The port budgets count from the registers' mean clock arrival, so with 5% derates every input path loses
# about a tenth of the latency at hold. One pad on the port's net serves all its loads, where repair would
# pad each load, as long as the port's paths have the setup slack to give.
proc pad_port_hold {ports} {
  set pads 0
  for {set round 0} {$round < $::hold_pad_rounds} {incr round} {
    set padded 0
    foreach port $ports {
      set hold_path [find_timing_paths -from $port -path_delay min -group_path_count 1]
      set setup_path [find_timing_paths -from $port -path_delay max -group_path_count 1]
      if {![llength $hold_path] || ![llength $setup_path]} continue
      if {[get_property $hold_path slack] >= $::hold_margin} continue
      if {[get_property $setup_path slack] < $::hold_pad_setup_slack} continue
      insert_buffer -buffer_cell $::port_hold_cell -net [get_nets -of_objects $port] \
        -buffer_name port_hold_pad -net_name port_hold_pad
      incr padded
    }
    incr pads $padded
    if {!$padded} {
      break
    }
    puts "eco: port hold round $round, $padded input bits padded"
  }
  puts "eco: $pads port hold pads"
}

set input_ports {}
foreach port [all_inputs -no_clocks] {
  if {[get_name $port] ni {scan_en core_rst_n ring_rst_n mbist_mode mbist_start}} {
    lappend input_ports $port
  }
}
pad_port_hold $input_ports

# repair slew, setup and hold on the extracted wires
# Slew and load keep a margin, because each new buffer's route can still go round a crowded row. Setup is
# repaired again after hold, because hold buffers on the input ports take setup slack from the same paths.
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup -setup_margin $setup_margin

# pad the hold misses that repair leaves, on their short branch
# Some input ports feed a setup-critical count and, through one or two gates, the data pins of registers
# that miss hold, and a data pin can also end a long path. The pad goes on the first pin back along the
# hold path, from its end, that has setup slack to give, so it delays the short branch alone.
for {set round 0} {$round < $hold_pad_rounds} {incr round} {
  set pins {}
  foreach path [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 -slack_max $hold_margin] {
    foreach point [lreverse [get_property $path points]] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "input" || [get_property $pin is_port]} continue
      if {[get_property $pin slack_max] > $hold_pad_setup_slack} {
        lappend pins [get_full_name $pin]
        break
      }
    }
  }
  set pins [lsort -unique $pins]
  if {![llength $pins]} {
    break
  }
  foreach pin $pins {
    insert_buffer -buffer_cell $hold_pad_cell -load_pins [get_pins $pin] -buffer_name hold_pad -net_name hold_pad
  }
  estimate_parasitics -global_routing
  puts "eco: hold pad round $round, [llength $pins] pins on short branches"
}

# pad the ports again and repair the slew that the repairs left
# Setup repair upsized gates that a port shares with a long path, which took lease_ack_ready 31 ps under
# hold at FF in run 36, and 11 pins were left over the slew limit.
pad_port_hold $input_ports
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin

# upsize the repeaters of the spine paths that still miss setup
# The spine repeaters are kept from repair, which would size them down, so the few end-bank paths that
# repair leaves a few ps short get the next size on every repeater along them.
set spine_upsize_cell BUFx16f_ASAP7_75t_SL
set upsized {}
foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $setup_margin] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} continue
    set inst [get_property $pin instance]
    if {[string match spine_rep* [get_full_name $inst]] && [get_name [get_property $inst liberty_cell]] eq $repeater_cell} {
      dict set upsized [get_full_name $inst] 1
    }
  }
}
foreach name [dict keys $upsized] {
  unset_dont_touch [get_cells $name]
  replace_cell [get_cells $name] $spine_upsize_cell
  set_dont_touch [get_cells $name]
}
puts "eco: [dict size $upsized] spine repeaters upsized"

# Legalize new and resized cells, and route every net whose pins changed or moved
proc route_changes {before masters} {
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

  detailed_route -output_drc $::build_dir/eco/drc.rpt \
    -bottom_routing_layer $::min_layer -top_routing_layer $::max_layer -verbose 1
}

route_changes $before $masters

check_antennas -report_file $build_dir/eco/antenna.rpt
check_placement

save_stage eco

# time the routed wires again
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco/$block.spef
read_spef $build_dir/eco/$block.spef
report_stage eco
