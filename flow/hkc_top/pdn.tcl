# hkc_top power grid

source flow/lib/common.tcl

read_layouts
read_libraries
read_db $build_dir/scan/$block.odb
set block_db [ord::get_db_block]

# connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# lay rails and M3 straps in the bands
# The M3 straps tie every rail of a net together, so the rails under the edge pins, where no via can pass
# M5, are fed from the rails beside them. They also carry the rails up to M8 without a stack on each
# rail, which leaves the M4 and M6 tracks above the rails to the spine.
set rail_strap_width 0.09
set rail_strap_pitch 5.4
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M3 -width $rail_strap_width -pitch $rail_strap_pitch \
  -offset [expr {$rail_strap_pitch / 4}] -snap_to_grid

# lay M8 and M9 straps over the whole strip
# The M9 straps are as wide as M9's 1 um spacing rule leaves room for, and their pitch is a 31st of the
# bank pitch, so every bank has the same straps over it and its VDD and VSS straps lie either side of
# its centre line.
set m8_width 0.288
set m8_pitch 5.0
set strap_width 1.8
set strap_spacing 1.231
set m9_pitch 6.062
set bank_centre_x [expr {[[[$block_db findInst u_bank_0] getBBox] xCenter] / double([$block_db getDefUnits])}]
set m9_offset [expr {fmod($bank_centre_x + ($strap_width + $strap_spacing) / 2, $m9_pitch)}]
add_pdn_stripe -grid top -layer M8 -width $m8_width -pitch $m8_pitch -offset [expr {$m8_pitch / 4}]
add_pdn_stripe -grid top -layer M9 -width $strap_width -spacing $strap_spacing -pitch $m9_pitch \
  -offset $m9_offset -extend_to_boundary

# connect rails and straps
# Keep the M3 to M8 stacks to a few rows of cuts, so that their landings block few M4 and M6 tracks.
set stack_rows 4
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M3}
add_pdn_connect -grid top -layers {M3 M8} -cut_pitch {0.078 0.078} -max_rows $stack_rows
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# join the banks' M6 supply pins to M9
# Each cut of the stacks stands alone, 128 nm from the next, so no M7 piece is wider than one cut and
# the stacks can span the whole strap. The bar-cut via rules are left out, because their cuts stand
# closer than the V6 spacing rule allows.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells $bank_master -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid banks -layers {M6 M9} -cut_pitch {0.114 0.114} \
  -dont_use_vias {widePWR} -split_cuts {M7 0.128 M8 0.128}

# fence the bank row off M3
# The M3 straps serve the rails alone. In the channels and halos they would only block the ring, scan
# and bank pin wires, so a blockage over the bank row keeps pdngen from drawing them there.
set row_bottom {}
set row_top {}
foreach inst [$block_db getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {$row_bottom eq "" || [$box yMin] < $row_bottom} { set row_bottom [$box yMin] }
  if {$row_top eq "" || [$box yMax] > $row_top} { set row_top [$box yMax] }
}
set dbu [$block_db getDefUnits]
set die_box [$block_db getDieArea]
set halo [expr {round($macro_halo * $dbu)}]
set fence [odb::dbObstruction_create $block_db [[ord::get_db_tech] findLayer M3] \
  [$die_box xMin] [expr {$row_bottom - $halo}] [$die_box xMax] [expr {$row_top + $halo}]]

pdngen -dont_add_pins
odb::dbObstruction_destroy $fence

# make the feed points pins
# Each rail is fed on its own 50 um grid of M9 points, and the ground grid sits half a pitch above the
# power grid.
set feed_pitch 50.0
set feed_x 7.5
set pin_layer [[ord::get_db_tech] findLayer M9]
set half_width [expr {round($strap_width / 2 * $dbu)}]
foreach name {VDD VSS} first_y [list [expr {$feed_pitch / 2}] $feed_pitch] {
  set net [$block_db findNet $name]
  set port [$block_db findBTerm $name]
  if {$port eq "NULL"} {
    set port [odb::dbBTerm_create $net $name]
  }
  $port setIoType INOUT
  $port setSigType [$net getSigType]

  # find the net's M9 straps that run the whole height, west to east
  # Straps that pdngen adds in the channels between banks end at the bank row and are left out.
  set straps {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $pin_layer \
          && [$box yMin] <= [$die_box yMin] && [$box yMax] >= [$die_box yMax]} {
        lappend straps [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  set straps [lsort -integer $straps]

  # place a square of strap width on the strap nearest each point of the net's feed grid
  set feeds 0
  for {set x [expr {round($feed_x * $dbu)}]} {$x < [$die_box xMax]} {incr x [expr {round($feed_pitch * $dbu)}]} {
    set strap [lindex $straps 0]
    foreach each $straps {
      if {abs($each - $x) < abs($strap - $x)} {
        set strap $each
      }
    }
    for {set y [expr {round($first_y * $dbu)}]} {$y + $half_width <= [$die_box yMax]} {incr y [expr {round($feed_pitch * $dbu)}]} {
      set pin [odb::dbBPin_create $port]
      odb::dbBox_create $pin $pin_layer [expr {$strap - $half_width}] [expr {$y - $half_width}] \
        [expr {$strap + $half_width}] [expr {$y + $half_width}]
      $pin setPlacementStatus FIRM
      incr feeds
    }
  }
  puts "grid: $name fed at $feeds points on [llength $straps] M9 straps"
}

check_power_grid -net VDD
check_power_grid -net VSS

save_stage grid
