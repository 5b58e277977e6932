# Scan stitching by location

source flow/lib/common.tcl

read_libraries
read_db $build_dir/global/$block.odb

set block_db [ord::get_db_block]

# Return the driving pin of a net, or nothing
proc net_driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return ""
}

# Count the pins that a net drives
proc net_loads {net} {
  set loads 0
  foreach pin [$net getITerms] {
    if {![$pin isOutputSignal]} {
      incr loads
    }
  }
  return $loads
}

# Name the clock port behind a clock pin, through buffers and clock gates
proc clock_port {pin} {
  set net [$pin getNet]
  while {$net ne "NULL"} {
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver [net_driver $net]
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

# Find the register behind a data pin, through buffers and inverters
proc source_register {pin} {
  set net [$pin getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      return $inst
    }
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Return the net on a pin, making one if it has none
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set port [[ord::get_db_block] findBTerm $name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $port connect $net
  }
  return $net
}

# Sort the scan flops by clock domain
set domains {core_clk {} ring_clk {}}
foreach inst [$block_db getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $domains $port]} {
    error "scan flop [$inst getName] is clocked from '$port'"
  }
  dict lappend domains $port $inst
}

# Mark the first stages of synchronizers
set first_stages {}
foreach {domain flops} $domains {
  foreach inst $flops {
    set launch [source_register [$inst findITerm D]]
    if {$launch ne "" && [clock_port [$launch findITerm CLK]] ne $domain} {
      dict set first_stages $inst 1
    }
  }
}

# Cut each domain into bands by height and run every band west to east
set report [open $build_dir/stitch/report.txt w]
set chain_count [list core_clk $core_chains ring_clk $ring_chains]
set first_chain [list core_clk 0 ring_clk $core_chains]
foreach {domain flops} $domains {
  set count [dict get $chain_count $domain]
  set by_height [lsort -command {apply {{a b} {
    expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}
  }}} $flops]
  set total [llength $by_height]
  for {set band 0} {$band < $count} {incr band} {
    set start [expr {$band * $total / $count}]
    set end [expr {($band + 1) * $total / $count - 1}]
    set chain [lsort -command {apply {{a b} {
      expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
    }}} [lrange $by_height $start $end]]

    # End no chain on a synchronizer's first stage
    set last [lindex $chain end]
    if {[llength $chain] > 1 && [dict exists $first_stages $last]} {
      set chain [lreplace $chain end-1 end $last [lindex $chain end-1]]
    }

    set index [expr {[dict get $first_chain $domain] + $band}]
    set previous [port_net scan_in\[$index\]]
    foreach inst $chain {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [pin_net $inst QN]
    }

    # Replace the constant on scan_out with the chain's last flop
    # Synthesis drives each scan_out from a shared tie through a buffer of its
    # own. The buffer goes too, because its net keeps the port's name and would
    # read as a second driver of the port.
    set out_port [$block_db findBTerm scan_out\[$index\]]
    set old_net [$out_port getNet]
    if {$old_net ne "NULL"} {
      $out_port disconnect
    }
    while {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0 && [net_loads $old_net] == 0} {
      set driver [net_driver $old_net]
      set next_net NULL
      if {$driver ne ""} {
        set inst [$driver getInst]
        if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} {
          break
        }
        if {[$inst findITerm A] ne "NULL"} {
          set next_net [[$inst findITerm A] getNet]
        }
        odb::dbInst_destroy $inst
      }
      odb::dbNet_destroy $old_net
      set old_net $next_net
    }
    $out_port connect $previous
    puts $report "chain $index $domain [llength $chain] flops"
  }
}
puts $report "synchronizer first stages kept off chain ends: [dict size $first_stages]"
close $report

save_stage stitch
