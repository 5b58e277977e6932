# hkc_top scan chains through the banks

set block_db [ord::get_db_block]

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

# name what drives a data pin: a port and its name, a scan flop, or nothing found
proc data_source {pin} {
  set net [$pin getNet]
  while {$net ne "NULL"} {
    foreach port [$net getBTerms] {
      return "port [$port getName]"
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
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return $inst
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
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
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $port connect $net
  }
  return $net
}

# give an output pin a net of its own
proc own_net {iterm name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  move_pin $iterm $net
  return $net
}

# sort the scan flops by clock domain and find synchronizer first stages
set domains {core_clk {} ring_clk {}}
set clock_of {}
foreach inst [$block_db getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $domains $port]} {
    error "scan flop [$inst getName] is clocked from '$port'"
  }
  dict lappend domains $port $inst
  dict set clock_of $inst $port
}
set first_stages {}
dict for {inst port} $clock_of {
  set source [data_source [$inst findITerm D]]
  if {[lindex $source 0] eq "port"} {
    if {[lindex $source 1] in $async_inputs} {
      dict set first_stages $inst 1
    }
  } elseif {$source ne "" && [dict get $clock_of $source] ne $port} {
    dict set first_stages $inst 1
  }
}

# cut the strip into segments at the bank centres
set bank_insts {}
foreach inst [$block_db getInsts] {
  if {[[$inst getMaster] getName] eq $bank_master} {
    regexp {(\d+)$} [$inst getName] -> index
    dict set bank_insts $index $inst
  }
}
set centres {}
for {set index 0} {$index < $bank_count} {incr index} {
  set box [[dict get $bank_insts $index] getBBox]
  lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
}
proc segment_of {inst} {
  set x [lindex [$inst getLocation] 0]
  set segment 0
  foreach centre $::centres {
    if {$x >= $centre} {
      incr segment
    }
  }
  return $segment
}

# find the room on each chain for the top's flops, after its eight bank segments
set room {}
set file [open $bank_scan_report]
foreach line [split [read $file] \n] {
  if {[regexp {^chain (\d+) \S+ (\d+) flops} $line -> chain flops]} {
    dict set room $chain [expr {$max_chain_flops - $bank_count * $flops}]
  }
}
close $file

# give each segment's flops to as few chains as the lengths allow, by height
# Every chain that takes flops in a segment climbs from a bank's east pins into
# the band and back down to the next bank's west pins, and the channels and the
# lowest rows of the band cannot take that for every chain in every segment.
# Chains are therefore filled in turn, west to east, to an even length.
set chain_count [list core_clk $core_chains ring_clk $ring_chains]
set first_chain [list core_clk 0 ring_clk $core_chains]
set pieces {}
foreach {domain flops} $domains {
  set count [dict get $chain_count $domain]
  set first [dict get $first_chain $domain]
  set target [expr {int(ceil(double([llength $flops]) / $count))}]
  set by_segment {}
  foreach inst $flops {
    dict lappend by_segment [segment_of $inst] $inst
  }
  set chain $first
  set taken 0
  for {set segment 0} {$segment <= $bank_count} {incr segment} {
    if {![dict exists $by_segment $segment]} continue
    set left [lsort -command {apply {{a b} {
      expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}
    }}} [dict get $by_segment $segment]]
    while {[llength $left]} {
      if {$chain >= $first + $count} {
        error "the $domain chains have no room left for [llength $left] flops of segment $segment"
      }
      set size [expr {min($target - $taken, [dict get $room $chain] - $taken, [llength $left])}]
      if {$size <= 0} {
        incr chain
        set taken 0
        continue
      }
      set piece [lsort -command {apply {{a b} {
        expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
      }}} [lrange $left 0 [expr {$size - 1}]]]
      set left [lrange $left $size end]
      # End no piece on a synchronizer's first stage: move the last flop that is none to the end.
      for {set index [expr {[llength $piece] - 1}]} {$index >= 0} {incr index -1} {
        if {![dict exists $first_stages [lindex $piece $index]]} {
          break
        }
      }
      if {$index < 0} {
        error "piece of chain $chain in segment $segment holds only synchronizer first stages"
      }
      set piece [concat [lreplace $piece $index $index] [list [lindex $piece $index]]]
      dict set pieces $chain $segment $piece
      incr taken $size
      if {$taken >= $target || $taken >= [dict get $room $chain]} {
        incr chain
        set taken 0
      }
    }
  }
}

# stitch every chain: scan_in, top flops, bank 0, top flops, ... bank 7, top flops, scan_out
set report [open $build_dir/place/scan.txt w]
set longest 0
for {set chain 0} {$chain < $core_chains + $ring_chains} {incr chain} {
  set previous [port_net scan_in\[$chain\]]
  set top_flops 0
  for {set segment 0} {$segment <= $bank_count} {incr segment} {
    set piece {}
    if {[dict exists $pieces $chain $segment]} {
      set piece [dict get $pieces $chain $segment]
    }
    foreach inst $piece {
      move_pin [$inst findITerm SI] $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [own_net [$inst findITerm QN] "scan_[$inst getName]_QN"]
      }
    }
    incr top_flops [llength $piece]
    if {$segment < $bank_count} {
      set bank [dict get $bank_insts $segment]
      move_pin [$bank findITerm scan_in\[$chain\]] $previous
      set previous [own_net [$bank findITerm scan_out\[$chain\]] "scan_[$bank getName]_out_$chain"]
    }
  }

  # replace the tie on scan_out with the chain's last pin
  set out_port [$block_db findBTerm scan_out\[$chain\]]
  set old [$out_port getNet]
  if {$old ne "NULL"} {
    $out_port disconnect
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        if {[llength [$old getITerms]] == 1} {
          odb::dbInst_destroy [$iterm getInst]
        }
      }
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  $out_port connect $previous
  set longest [expr {max($longest, $top_flops)}]
  puts $report "chain $chain: $top_flops top flops"
}
puts $report "longest chain: $longest top flops"
puts $report "synchronizer first stages kept off piece ends: [dict size $first_stages]"
close $report
puts "stitch: [expr {$core_chains + $ring_chains}] chains through $bank_count banks, at most $longest top flops each"
