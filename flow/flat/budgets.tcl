# Bank port budget use

# Return a copy's data ports
proc bank_ports {bank direction} {
  set ports {}
  foreach pin [get_pins $bank/*] {
    if {[get_property $pin direction] eq $direction && [get_name $pin] ni {core_clk ring_clk scan_en}} {
      lappend ports $pin
    }
  }
  return $ports
}

# Return a port's clock
proc port_clock {port} {
  if {[regexp {^(ring_|bank_id\[)} $port]} {
    return ring_clk
  }
  if {[regexp {^scan_(in|out)\[(\d+)\]$} $port -> direction chain] && $chain >= $::core_chains} {
    return ring_clk
  }
  return core_clk
}

# Return an SDC's uncertainty
proc sdc_uncertainty {path side} {
  set file [open $path]
  set text [read $file]
  close $file
  if {[regexp "set_clock_uncertainty -$side (\[0-9.\]+)" $text -> value]} {
    return $value
  }
  foreach {line sourced} [regexp -all -inline -line {^\s*source\s+(constraints/\S+)} $text] {
    if {![catch {sdc_uncertainty $sourced $side} value]} {
      return $value
    }
  }
  error "$path sets no $side clock uncertainty"
}

# Return a port's bank cells
# Time an input at the bank cells that it drives and an output at the bank cell
# that drives it, so the short wire inside the bank counts as used.
proc port_cells {bank port direction} {
  set net [get_nets -quiet [string map {[ \\[ ] \\]} $bank/$port]]
  if {![llength $net]} {
    error "no net $bank/$port inside the bank copy"
  }
  set pins {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq $direction} {
      lappend pins $pin
    }
  }
  return $pins
}

# Return the arrival range
proc arrival_range {pins} {
  set late {}
  set early {}
  foreach pin $pins {
    foreach edge {rise fall} {
      set value [pin_time $pin arrival_max_$edge]
      if {$value ne ""} {
        lappend late $value
      }
      set value [pin_time $pin arrival_min_$edge]
      if {$value ne ""} {
        lappend early $value
      }
    }
  }
  list [expr {[llength $late] ? [tcl::mathfunc::max {*}$late] : ""}] \
    [expr {[llength $early] ? [tcl::mathfunc::min {*}$early] : ""}]
}

# Return the required range
proc required_range {pin} {
  set setup {}
  set hold {}
  foreach edge {rise fall} {
    set arrival [pin_time $pin arrival_max_$edge]
    set slack [pin_time $pin slack_max_$edge]
    if {$arrival ne "" && $slack ne ""} {
      lappend setup [expr {$arrival + $slack}]
    }
    set arrival [pin_time $pin arrival_min_$edge]
    set slack [pin_time $pin slack_min_$edge]
    if {$arrival ne "" && $slack ne ""} {
      lappend hold [expr {$arrival - $slack}]
    }
  }
  list [expr {[llength $setup] ? [tcl::mathfunc::min {*}$setup] : ""}] \
    [expr {[llength $hold] ? [tcl::mathfunc::max {*}$hold] : ""}]
}

# Write each port's budget use
# Count from the mean clock arrival at the copy's registers. Turn an output's
# required time into an output delay with the bank's own uncertainty, so that
# it compares with the bank's set_output_delay.
proc write_budget_use {path banks bank_sdc} {
  set setup_uncertainty [sdc_uncertainty $bank_sdc setup]
  set hold_uncertainty [sdc_uncertainty $bank_sdc hold]
  set channel [open $path w]
  puts $channel "bank\tport\tdirection\tclock\tside\tused\tnote"
  foreach bank $banks {
    foreach direction {input output} {
      foreach pin [bank_ports $bank $direction] {
        set port [get_name $pin]
        set clock [port_clock $port]
        set mean [dict get $::mean_arrival $clock $bank]
        set period [get_property [get_clocks $clock] period]
        set cells [port_cells $bank $port $direction]
        set late ""
        set early ""
        if {$direction eq "input"} {
          lassign [arrival_range $cells] late early
          if {$late ne ""} {
            set late [expr {$late - $mean}]
          }
          if {$early ne ""} {
            set early [expr {$early - $mean}]
          }
        } elseif {[llength $cells] == 1} {
          lassign [required_range [lindex $cells 0]] setup hold
          if {$setup ne ""} {
            set late [expr {$period + $mean - $setup_uncertainty - $setup}]
          }
          if {$hold ne ""} {
            set early [expr {$mean + $hold_uncertainty - $hold}]
          }
        } else {
          error "$bank/$port has [llength $cells] drivers inside the bank"
        }
        set constant [expr {[llength $cells] > 0}]
        foreach cell $cells {
          if {[sta::pin_sim_logic_value $cell] ni {0 1}} {
            set constant 0
          }
        }
        foreach side {max min} used [list $late $early] {
          if {![llength $cells]} {
            set note unread
          } elseif {$constant} {
            set note constant
          } elseif {$used eq ""} {
            set note untimed
          } else {
            set note ""
          }
          set shown [expr {$used eq "" ? "" : [format %.2f $used]}]
          puts $channel "$bank\t$port\t$direction\t$clock\t$side\t$shown\t$note"
        }
      }
    }
  }
  close $channel
}
