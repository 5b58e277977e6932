# hkc_top floorplan

set block_db [ord::get_db_block]
set dbu [$block_db getDefUnits]

# rename the banks of g_bank[b].u_bank to u_bank_b
set banks {}
foreach inst [$block_db getInsts] {
  if {[[$inst getMaster] getName] ne $bank_master} continue
  # The netlist may escape the brackets of the generate name.
  if {![regexp {g_bank\\?\[(\d+)\\?\]\.u_bank$} [$inst getName] -> index]} {
    error "bank instance [$inst getName] is not in g_bank"
  }
  $inst rename u_bank_$index
  dict set banks $index $inst
}
if {[dict size $banks] != $bank_count} {
  error "found [dict size $banks] instances of $bank_master, expected $bank_count"
}
puts "floorplan: renamed [dict size $banks] banks to u_bank_0 .. u_bank_[expr {$bank_count - 1}]"

# size the strip from the bank outline
proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-6) * $grid}
}
set master [[dict get $banks 0] getMaster]
set bank_width [expr {double([$master getWidth]) / $dbu}]
set bank_height [expr {double([$master getHeight]) / $dbu}]
set bank_pitch [snap_up [expr {$bank_width + $bank_channel}] $bank_x_grid]
set bank_left [snap_up $end_space $bank_x_grid]
set bank_bottom [snap_up $south_band $bank_y_grid]
set die_width [snap_up [expr {2 * $bank_left + ($bank_count - 1) * $bank_pitch + $bank_width}] $site_width]
set die_height [snap_up [expr {$bank_bottom + $bank_height + $north_band}] $row_height]
set channel [expr {$bank_pitch - $bank_width}]
puts [format "floorplan: strip %.3f x %.3f um, banks %.3f x %.3f um, channels %.3f um" \
  $die_width $die_height $bank_width $bank_height $channel]
if {$channel > 12.0} {
  error "bank channel of $channel um is over 12 um"
}

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height] -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# place the banks in one row, all R0, so ring and scan run west to east
dict for {index inst} $banks {
  set x [expr {$bank_left + $index * $bank_pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $bank_bottom] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

# pins
proc place_edge_pins {names edge layer positions} {
  global die_width die_height pin_depth
  foreach name $names position $positions {
    switch $edge {
      north { set location [list $position [expr {$die_height - $pin_depth / 2}]] }
      south { set location [list $position [expr {$pin_depth / 2}]] }
      west { set location [list [expr {$pin_depth / 2}] $position] }
      east { set location [list [expr {$die_width - $pin_depth / 2}] $position] }
    }
    if {$edge in {north south}} {
      set size [list 0.024 $pin_depth]
    } else {
      set size [list $pin_depth 0.024]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
  }
}

# list a bus from bit 0 up
proc bus_bits {name} {
  set bits [lsort -dictionary [lmap port [get_ports $name\[*\]] {get_full_name $port}]]
  if {![llength $bits]} {
    set bits [lmap port [get_ports $name] {get_full_name $port}]
  }
  return $bits
}

# positions centred on x, on the M5 tracks
proc centred_positions {count centre} {
  global pin_pitch
  set first [expr {$centre - ($count - 1) * $pin_pitch / 2}]
  set positions {}
  for {set k 0} {$k < $count} {incr k} {
    set x [expr {$first + $k * $pin_pitch}]
    lappend positions [expr {round(($x - 0.012) / 0.048) * 0.048 + 0.012}]
  }
  return $positions
}

# north: responses outside, lookups in the middle, at the centre of the strip
set north [concat \
  [lreverse [bus_bits rsp0_data]] rsp0_valid \
  lkp0_ready lkp0_valid [bus_bits lkp0_data] \
  lkp1_ready lkp1_valid [bus_bits lkp1_data] \
  rsp1_valid [bus_bits rsp1_data]]
place_edge_pins $north north M5 [centred_positions [llength $north] [expr {$die_width / 2}]]
puts "floorplan: [llength $north] north pins"

# south: time base, lease channel and acknowledgments at the centre of the strip
set south [concat \
  [bus_bits time_base] \
  lease_ready lease_valid [bus_bits lease_data] \
  lease_ack_ready lease_ack_valid [bus_bits lease_ack_data]]
place_edge_pins $south south M5 [centred_positions [llength $south] [expr {$die_width / 2}]]
puts "floorplan: [llength $south] south pins"

# ring and scan pins level with the bank pins that they feed
proc pin_levels {names bank} {
  set levels {}
  foreach name $names {
    set iterm [$bank findITerm $name]
    if {$iterm eq "NULL"} {
      error "no pin $name on [$bank getName]"
    }
    set box [$iterm getBBox]
    lappend levels [expr {([$box yMin] + [$box yMax]) / 2.0 / [[ord::get_db_block] getDefUnits]}]
  }
  return $levels
}
set west_bank [dict get $banks 0]
set east_bank [dict get $banks [expr {$bank_count - 1}]]
set west_ring [concat ring_in_valid ring_in_ready [bus_bits ring_in_data] scan_en [bus_bits scan_in]]
place_edge_pins $west_ring west M4 [pin_levels $west_ring $west_bank]
set east_ring [concat ring_out_valid ring_out_ready [bus_bits ring_out_data] [bus_bits scan_out]]
place_edge_pins $east_ring east M4 [pin_levels $east_ring $east_bank]

# clocks, resets and MBIST in the north band
# Put the clocks at the middle of the north band, where the trunk runs east to the centre and the banks.
set band_middle [expr {$die_height - $north_band / 2}]
set west_control {core_clk ring_clk core_rst_n ring_rst_n mbist_mode mbist_start}
set levels {}
for {set k 0} {$k < [llength $west_control]} {incr k} {
  lappend levels [expr {round(($band_middle - $k * 0.96 - 0.012) / 0.048) * 0.048 + 0.012}]
}
place_edge_pins $west_control west M4 $levels
place_edge_pins {mbist_done mbist_fail} east M4 [lrange $levels 4 5]
puts "floorplan: [llength $west_ring] + [llength $west_control] west pins, [llength $east_ring] + 2 east pins"

# top chain pins beside their bands
# Each band gets one slot of equal height a chain, its core chains from the bottom up in lane order and
# its ring chain next to the banks. A level within 0.24 um of a control pin moves up a track at a time.
proc near_level {level levels} {
  foreach used $levels {
    if {abs($used - $level) < 0.24} {
      return 1
    }
  }
  return 0
}
set bank_top [expr {$bank_bottom + $bank_height}]
set band_edges [list south [list 0.0 $bank_bottom] north [list $bank_top $die_height]]
set band_chains {south {} north {}}
for {set chain 0} {$chain < $top_core_chains + $top_ring_chains} {incr chain} {
  set band [lindex $top_chain_bands $chain]
  if {$chain >= $top_core_chains && $band eq "north"} {
    dict set band_chains north [linsert [dict get $band_chains north] 0 $chain]
  } else {
    dict lappend band_chains $band $chain
  }
}
set top_levels {}
dict for {band chains} $band_chains {
  lassign [dict get $band_edges $band] low high
  set slot [expr {($high - $low) / [llength $chains]}]
  set index 0
  foreach chain $chains {
    set level [expr {round(($low + ($index + 0.5) * $slot - 0.012) / 0.048) * 0.048 + 0.012}]
    while {[near_level $level $levels]} {
      set level [expr {$level + 0.048}]
    }
    dict set top_levels $chain $level
    incr index
  }
}
set top_chains [lsort -integer [dict keys $top_levels]]
set top_positions [lmap chain $top_chains {dict get $top_levels $chain}]
place_edge_pins [lmap chain $top_chains {string cat scan_in_top\[$chain\]}] west M4 $top_positions
place_edge_pins [lmap chain $top_chains {string cat scan_out_top\[$chain\]}] east M4 $top_positions
puts "floorplan: [llength $top_chains] top chain pins on each of the west and east edges"

# figures for the stage report
# The report names the north band as the middle band and the south band as the edge band.
set macros [dict values $banks]
set macro_area [expr {$bank_count * $bank_width * $bank_height}]
set cell_area 0.0
foreach inst [$block_db getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  }
}
set core_height $die_height
set middle_band [expr {$die_height - $bank_bottom - $bank_height}]
set edge_band $bank_bottom
