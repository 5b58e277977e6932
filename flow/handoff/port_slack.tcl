# Port slack by group

# Return the port groups of the functional constraints, as the SDC that was read defines them
proc port_groups {} {
  set groups {}
  foreach {name variable} {
      north_in north_inputs north_out north_outputs south_in south_inputs south_out south_outputs
      ring_in ring_inputs ring_out ring_outputs core_scan_in core_scan_in core_scan_out core_scan_out
      ring_scan_in ring_scan_in ring_scan_out ring_scan_out async_in async_inputs bist_out bist_outputs} {
    if {![info exists ::$variable] || ![llength [set ::$variable]]} {
      error "the constraints read define no $variable"
    }
    dict set groups $name [set ::$variable]
  }
  return $groups
}

# Return the worst slack in ps of the paths from or to some ports, empty where none is constrained
proc worst_port_slack {ports side} {
  set direction [get_property [lindex $ports 0] direction]
  set ends [find_timing_paths [expr {$direction eq "input" ? "-from" : "-to"}] $ports \
    -path_delay $side -group_path_count 1 -sort_by_slack]
  set worst ""
  foreach end $ends {
    set slack [expr {1e12 * [$end slack]}]
    if {$slack > 1e20 || $slack < -1e20} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Write the worst setup and hold slack of every port group
proc write_port_slacks {path corner} {
  set file [open $path w]
  puts $file "group\tcorner\tports\tsetup_ps\thold_ps"
  dict for {name ports} [port_groups] {
    set setup [worst_port_slack $ports max]
    set hold [worst_port_slack $ports min]
    puts $file [format "%s\t%s\t%d\t%s\t%s" $name $corner [llength $ports] \
      [expr {$setup eq "" ? "-" : [format %.1f $setup]}] [expr {$hold eq "" ? "-" : [format %.1f $hold]}]]
  }
  close $file
}
