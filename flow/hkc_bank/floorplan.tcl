# hkc_bank floorplan

set block_db [ord::get_db_block]
set site_width 0.054
set row_height 0.270

# Measure cell area
# Each flop is counted at the area of its scan twin, because the swap comes
# after the die is fixed.
set macro_area 0.0
set cell_area 0.0
set macros {}
foreach inst [$block_db getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double([dbu]) / [dbu]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    continue
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set area [expr {[$twin getWidth] * [$twin getHeight] / double([dbu]) / [dbu]}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# Fix the die at the frozen outline
# The core stops one row short of the north and south edges, so that the
# outer rails and their vias stay inside the die.
set core_height [expr {$die_height - 2 * $row_height}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $row_height $die_width [expr {$die_height - $row_height}]] -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# Work out the channels
# Three pairs of macro columns stand back to back. The width left over goes
# to the three logic channels, one inside each pair. The middle band between
# the two macro rows takes the channel width if the height allows.
set macro_width 16.72
set macro_height 84.0
set channel [expr {($die_width - 2 * $edge_margin - 6 * $macro_width) / 3}]
set spare_height [expr {$die_height - 2 * $macro_height}]
set edge_band [expr {max($least_band, ($spare_height - $channel) / 2)}]
set middle_band [expr {$spare_height - 2 * $edge_band}]

# Place each macro by the data flow
# Columns count from the west. Even columns face east and odd ones west, so
# each pair faces its channel. North macros are flipped so that the address
# and control pins of all twelve meet at the middle band.
set columns {}
set x $edge_margin
for {set column 0} {$column < 6} {incr column} {
  lappend columns $x
  set x [expr {$x + $macro_width + ($column % 2 == 0 ? $channel : 0)}]
}
set south_row $edge_band
set north_row [expr {$edge_band + $macro_height + $middle_band}]
set plan {
  u_slab_0 0 north   u_slab_1 1 north
  u_slab_2 0 south   u_slab_3 1 south
  u_tag_0  2 north   u_tag_1  3 north
  u_lease  2 south   u_slab_8 3 south
  u_slab_4 4 north   u_slab_5 5 north
  u_slab_6 4 south   u_slab_7 5 south
}
set orientations {north,0 R180 north,1 MX south,0 MY south,1 R0}
foreach inst $macros {
  regexp {^(u_\w+)\.u_macro$} [$inst getName] -> wrapper
  set index [lsearch -exact $plan $wrapper]
  if {$index < 0} {
    error "macro [$inst getName] has no place in the plan"
  }
  set column [lindex $plan $index+1]
  set row [lindex $plan $index+2]
  set orientation [dict get $orientations $row,[expr {$column % 2}]]
  set y [expr {$row eq "north" ? $north_row : $south_row}]
  place_macro -macro_name [$inst getName] -location [list [lindex $columns $column] $y] \
    -orientation $orientation
}

# Put the ports on their edges
# Ring and scan ports keep to the northern third of the west and east edges,
# clear of the macro columns' corners.
set north_ports [get_ports {core_clk core_rst_n req0_* req1_* rsp_* rsp0_* rsp1_* mbist_* bank_ready bank_idle}]
set south_ports [get_ports {lop_* ack_* time_base*}]
set west_ports [get_ports {ring_clk ring_rst_n ring_in_* bank_id[*] scan_en scan_in*}]
set east_ports [get_ports {ring_out_* scan_out*}]
set third [expr {$die_height * 2 / 3}]
set top_end [expr {$die_height - $edge_band}]
set_io_pin_constraint -pin_names $north_ports -region top:*
set_io_pin_constraint -pin_names $south_ports -region bottom:*
set_io_pin_constraint -pin_names $west_ports -region left:$third-$top_end
set_io_pin_constraint -pin_names $east_ports -region right:$third-$top_end
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 1
