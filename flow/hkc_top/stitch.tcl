# hkc_top scan chains

set block_db [ord::get_db_block]
set dbu [$block_db getDefUnits]

# name the clock port behind a clock pin, through buffers and clock gates
proc clock_port {pin} {
  set net [$pin getNet]
  while {$net ne "NULL"} {
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# list what a net's logic starts from: clocks of flops, async, port or macro
# Results are kept for each net, so every cone is walked once.
set net_sources {}
proc net_sources {net} {
  if {[dict exists $::net_sources $net]} {
    return [dict get $::net_sources $net]
  }
  dict set ::net_sources $net {}
  set sources {}
  foreach port [$net getBTerms] {
    lappend sources [expr {[$port getName] in $::async_pins ? "async" : "port"}]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[dict exists $::clock_of $inst]} {
      lappend sources [dict get $::clock_of $inst]
    } elseif {[[$inst getMaster] isBlock]} {
      lappend sources macro
    } else {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend sources {*}[net_sources [$input getNet]]
        }
      }
    }
  }
  set sources [lsort -unique $sources]
  dict set ::net_sources $net $sources
  return $sources
}

# move a pin to a net, and drop the old net once nothing is left on it
proc move_pin {pin net} {
  set old [$pin getNet]
  if {$old eq $net} {
    return
  }
  if {$old ne "NULL"} {
    $pin disconnect
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  $pin connect $net
}

# return the net of a port, making one if it has none
proc port_net {name} {
  set port [[ord::get_db_block] findBTerm $name]
  if {$port eq "NULL"} {
    error "no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $port connect $net
  }
  return $net
}

# return the net of an output pin, giving it one of its own if it has none
proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# drive an output port from a net, in place of the tie that synthesis left on it
proc drive_port {name net} {
  set port [[ord::get_db_block] findBTerm $name]
  if {$port eq "NULL"} {
    error "no port $name"
  }
  set old [$port getNet]
  if {$old eq $net} {
    return
  }
  if {$old ne "NULL"} {
    $port disconnect
    set pins [$old getITerms]
    if {[llength $pins] == 1 && [llength [$old getBTerms]] == 0} {
      set inst [[lindex $pins 0] getInst]
      if {[string match TIE* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  $port connect $net
}

# centre of an instance or a port, in um
proc centre_of {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# find the banks
set bank_insts {}
foreach inst [$block_db getInsts] {
  if {[[$inst getMaster] getName] eq $bank_master} {
    regexp {(\d+)$} [$inst getName] -> index
    dict set bank_insts $index $inst
  }
}
set box [[dict get $bank_insts 0] getBBox]
set bank_middle [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]

# check that the banks' own chains fit
set file [open $bank_scan_report]
foreach line [split [read $file] \n] {
  if {[regexp {^chain (\d+) \S+ (\d+) flops} $line -> chain flops] && $bank_count * $flops > $max_chain_flops} {
    error "bank chain $chain of $bank_count x $flops flops is over $max_chain_flops"
  }
}
close $file

# join the banks straight across each channel, as the RTL does
for {set chain 0} {$chain < $core_chains + $ring_chains} {incr chain} {
  set previous [port_net scan_in\[$chain\]]
  for {set index 0} {$index < $bank_count} {incr index} {
    set bank [dict get $bank_insts $index]
    move_pin [$bank findITerm scan_in\[$chain\]] $previous
    set previous [output_net [$bank findITerm scan_out\[$chain\]] "scan_[$bank getName]_out_$chain"]
  }
  drive_port scan_out\[$chain\] $previous
}

# sort the top's scan flops by clock and band
set clock_of {}
set groups {}
foreach inst [$block_db getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [clock_port [$inst findITerm CLK]]
  if {$port ni {core_clk ring_clk}} {
    error "scan flop [$inst getName] is clocked from '$port'"
  }
  dict set clock_of $inst $port
  lassign [centre_of $inst] x y
  set band [expr {$y > $bank_middle ? "north" : "south"}]
  dict lappend groups "$port $band" [list $x $y $inst]
}

# find synchronizer first stages: flops whose data comes only from another clock or an asynchronous pin
set first_stages {}
dict for {inst port} $clock_of {
  set data [[$inst findITerm D] getNet]
  if {$data eq "NULL"} continue
  set sources [net_sources $data]
  set foreign [llength $sources]
  foreach source $sources {
    if {$source in [list $port port macro]} {
      set foreign 0
    }
  }
  if {$foreign} {
    dict set first_stages $inst 1
  }
}

# give each group's chains their lanes
set group_chains {}
for {set chain 0} {$chain < $top_core_chains + $top_ring_chains} {incr chain} {
  set port [expr {$chain < $top_core_chains ? "core_clk" : "ring_clk"}]
  dict lappend group_chains "$port [lindex $top_chain_bands $chain]" $chain
}
dict for {group flops} $groups {
  if {![dict exists $group_chains $group]} {
    error "[llength $flops] flops of [lindex $group 0] in the [lindex $group 1] band, and no chain for them"
  }
}

# cut each band's flops into lanes of equal count by height, and take each lane west to east
# A chain never leaves its band, so no top flop needs a wire through a channel, and no lane turns back.
set report [open $build_dir/place/scan.txt w]
set longest 0
dict for {group chains} $group_chains {
  set flops {}
  if {[dict exists $groups $group]} {
    set flops [lsort -real -index 1 [dict get $groups $group]]
  }
  set count [llength $flops]
  set lanes [llength $chains]
  if {$count > $lanes * $max_chain_flops} {
    error "$count flops of $group need more than $lanes chains of $max_chain_flops"
  }
  if {$count < $lanes} {
    error "$count flops of $group leave some of its $lanes chains empty"
  }
  for {set lane 0} {$lane < $lanes} {incr lane} {
    set chain [lindex $chains $lane]
    set first [expr {$lane * $count / $lanes}]
    set last [expr {($lane + 1) * $count / $lanes - 1}]
    set piece [lsort -real -index 0 [lrange $flops $first $last]]
    set low [lindex $piece 0 1]
    set high $low
    foreach entry $piece {
      set low [expr {min($low, [lindex $entry 1])}]
      set high [expr {max($high, [lindex $entry 1])}]
    }

    # End no chain on a synchronizer's first stage: move the last flop that is none to the end.
    for {set index [expr {[llength $piece] - 1}]} {$index >= 0} {incr index -1} {
      if {![dict exists $first_stages [lindex $piece $index 2]]} {
        break
      }
    }
    if {$index < 0} {
      error "top chain $chain holds only synchronizer first stages"
    }
    set piece [concat [lreplace $piece $index $index] [list [lindex $piece $index]]]

    # stitch scan_in_top, the lane's flops and scan_out_top, and sum the wire
    set previous [port_net scan_in_top\[$chain\]]
    lassign [centre_of [$block_db findBTerm scan_in_top\[$chain\]]] from_x from_y
    set wire 0.0
    foreach entry $piece {
      lassign $entry x y inst
      move_pin [$inst findITerm SI] $previous
      set previous [output_net [$inst findITerm QN] "scan_[$inst getName]_QN"]
      set wire [expr {$wire + abs($x - $from_x) + abs($y - $from_y)}]
      set from_x $x
      set from_y $y
    }
    drive_port scan_out_top\[$chain\] $previous
    lassign [centre_of [$block_db findBTerm scan_out_top\[$chain\]]] x y
    set wire [expr {$wire + abs($x - $from_x) + abs($y - $from_y)}]
    set longest [expr {max($longest, [llength $piece])}]
    puts $report [format "top chain %d: %s, %s band, %d flops, lane %.2f to %.2f um, wire %.0f um" \
      $chain [lindex $group 0] [lindex $group 1] [llength $piece] $low $high $wire]
  }
}
puts $report "bank chains: [expr {$core_chains + $ring_chains}], each straight through $bank_count banks"
puts $report "longest top chain: $longest flops"
puts $report "synchronizer first stages kept off chain ends: [dict size $first_stages]"
foreach inst [lsort [lmap inst [dict keys $first_stages] {$inst getName}]] {
  puts $report "  $inst"
}
close $report
puts "stitch: [expr {$core_chains + $ring_chains}] chains through $bank_count banks,\
  [expr {$top_core_chains + $top_ring_chains}] top chains of at most $longest flops"
