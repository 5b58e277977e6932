# Clock tree stage

source flow/lib/common.tcl
source flow/$block/clock.tcl

open_stage place corners
set_dont_use $dont_use
apply_tool_settings
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_wire_rc -clock -layer $clock_wire_layer
set_max_transition $clock_max_slew -clock_path [all_clocks]

# Take the SRAM clock pins off the tree
# The tree builder puts macros on a tree of their own, clocked well ahead of
# the registers, which costs hold buffers on every SRAM input. They are hung
# on the register tree once it stands.
set block_db [ord::get_db_block]
set sram_clocks {}
foreach inst [$block_db getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    dict set sram_clocks $inst [$pin getNet]
    $pin disconnect
  }
}

# Build the trees
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -balance_levels {*}[tool_options clock_tree_synthesis]

# Name the clock port behind a net, through buffers
proc clock_root {net} {
  while {$net ne "NULL"} {
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Find the buffers that drive registers, by clock
set leaf_buffers {}
foreach inst [$block_db getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  foreach pin [$net getITerms] {
    set driver [$pin getInst]
    if {[$pin isOutputSignal] && [string match BUF* [[$driver getMaster] getName]]} {
      dict set leaf_buffers [$driver getName] $driver
    }
  }
}
set leaves_by_clock {}
dict for {name buffer} $leaf_buffers {
  dict lappend leaves_by_clock [clock_root [[$buffer findITerm A] getNet]] $buffer
}

# Hang each SRAM on the register tree
# Each macro gets a buffer of its own beside its clk pin, fed from the net
# that feeds the nearest leaf buffer of its own clock, so that it is clocked
# at the level of the registers.
set sram_master [[ord::get_db] findMaster $sram_clock_buffer]
set buffer_width [$sram_master getWidth]
dict for {inst clock_net} $sram_clocks {
  set pin [$inst findITerm clk]
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  set best 0
  foreach buffer [dict get $leaves_by_clock [clock_root $clock_net]] {
    lassign [$buffer getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $buffer
      set best $distance
    }
  }
  set feed [[$nearest findITerm A] getNet]
  set name [string map {. _} [$inst getName]]
  set buffer [odb::dbInst_create $block_db $sram_master ${name}_clkbuf]
  set net [odb::dbNet_create $block_db ${name}_clk]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $pin connect $net

  # Place the buffer just outside the macro's pin edge
  set macro_box [$inst getBBox]
  set gap [expr {2 * [dbu]}]
  if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
    set x [expr {[$macro_box xMin] - $gap - $buffer_width}]
  } else {
    set x [expr {[$macro_box xMax] + $gap}]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  if {[llength [$clock_net getITerms]] == 0 && [llength [$clock_net getBTerms]] == 0} {
    odb::dbNet_destroy $clock_net
  }
}
detailed_placement
puts "clock tree: [dict size $sram_clocks] SRAM clock pins hung on [dict size $leaf_buffers] register leaves"

# Read the constraints again with the tree built
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup at SS, hold at SS and FF, then setup again
# Hold buffers on the input ports take setup slack from the same paths.
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement

save_stage clock
estimate_parasitics -placement
report_stage clock
