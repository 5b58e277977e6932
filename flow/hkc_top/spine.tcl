# hkc_top spine repeaters

set block_db [ord::get_db_block]

# find the bank row, whose rows the repeaters must stay off
set row_bottom {}
set row_top {}
foreach inst [$block_db getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set bottom [expr {double([$box yMin]) / [dbu]}]
  set top [expr {double([$box yMax]) / [dbu]}]
  if {$row_bottom eq "" || $bottom < $row_bottom} { set row_bottom $bottom }
  if {$row_top eq "" || $top > $row_top} { set row_top $top }
}

# return the centre of a pin in microns
proc pin_xy {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / [dbu]}] [expr {([$box yMin] + [$box yMax]) / 2.0 / [dbu]}]
}

# move a height off the bank row into the nearer band
proc band_y {y} {
  global row_bottom row_top
  if {$y <= $row_bottom - 1.0 || $y >= $row_top + 1.0} {
    return $y
  }
  if {$y - $row_bottom < $row_top - $y} {
    return [expr {$row_bottom - 1.0}]
  }
  return [expr {$row_top + 1.0}]
}

# take out the placer's buffers, so each spine net is whole again
# Every other net gets its buffers back from repair_design.
remove_buffers

# list the spine nets: a bank pin at one end and a long span
set spine_plan {}
foreach net [$block_db getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
  set box [$net getTermBBox]
  if {[$box dx] < $spine_plan_length * [dbu]} continue
  set on_bank 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set on_bank 1
    }
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$on_bank && $driver ne "" && ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
    lappend spine_plan $net
  }
}
puts "spine: [llength $spine_plan] nets from or to the banks over $spine_plan_length um"

# plan each net: a repeater at the driver, then one every repeater_spacing um out to each side
set inserted 0
set planned_nets {}
foreach net $spine_plan {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  lassign [pin_xy $driver] driver_x driver_y

  foreach side {-1 1} {
    # sort this side's loads by distance from the driver
    set side_loads {}
    foreach iterm $loads {
      lassign [pin_xy $iterm] x y
      set distance [expr {$side * ($x - $driver_x)}]
      if {$distance > 0 || ($side == 1 && $distance == 0)} {
        lappend side_loads [list $distance $y $iterm]
      }
    }
    if {![llength $side_loads]} continue
    set side_loads [lsort -real -index 0 $side_loads]
    set far [lindex $side_loads end 0]
    set stages [expr {int(($far - $repeater_reach) / $repeater_spacing)}]

    # insert from the far end, each repeater driving the loads beyond it and the next repeater
    set next ""
    for {set stage $stages} {$stage >= 1} {incr stage -1} {
      set start [expr {$stage * $repeater_spacing}]
      set pins {}
      set heights {}
      foreach entry $side_loads {
        lassign $entry distance y iterm
        if {$distance > $start && ($stage == $stages || $distance <= $start + $repeater_spacing)} {
          lappend pins $iterm
          lappend heights $y
        }
      }
      if {$next ne ""} {
        lappend pins [$next findITerm A]
      }
      if {![llength $pins]} continue
      set y [band_y [expr {([tcl::mathop::+ {*}$heights $driver_y]) / ([llength $heights] + 1)}]]
      set x [expr {$driver_x + $side * $start}]
      set next [sta::sta_to_db_inst [insert_buffer -buffer_cell $repeater_cell \
        -load_pins [lmap pin $pins {sta::db_to_sta_pin $pin}] -location [list $x $y] \
        -buffer_name spine_rep -net_name spine_net]]
      lappend planned_nets [[$next findITerm Y] getNet]
      incr inserted
    }
  }

  # drive both sides from one repeater beside the driver
  set first [sta::sta_to_db_inst [insert_buffer -buffer_cell $repeater_cell -net [sta::db_to_sta_net $net] \
    -location [list $driver_x [band_y $driver_y]] -buffer_name spine_rep -net_name spine_net]]
  lappend planned_nets [[$first findITerm Y] getNet]
  incr inserted
}

# keep the repeaters and their nets as planned
# Repair otherwise sizes them down to BUFx2 and cuts their wires with more small buffers wherever a path
# meets with ideal clocks, which leaves the spine at 0.8 ps/um and no room for the skew between the
# centre and the banks.
set_dont_touch [get_cells spine_rep*]
set_dont_touch [lmap net $planned_nets {sta::db_to_sta_net $net}]
puts "spine: $inserted repeaters of $repeater_cell, $repeater_spacing um apart"
