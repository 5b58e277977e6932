# hkc_top stage procedures

# Open a saved stage at SS and FF, each corner with its own bank view
proc open_top_stage {stage} {
  define_corners slow fast
  set ::macro_libraries [list $::bank_view_dir/hkc_bank_slow.lib]
  read_libraries SS slow
  set ::macro_libraries [list $::bank_view_dir/hkc_bank_fast.lib]
  read_libraries FF fast
  read_db $::build_dir/$stage/$::block.odb
  set ::scan_free 1
  read_sdc $::sdc_file
  source $::platform_dir/setRC.tcl
  set_cut_resistances
}

# Give the cut layers the platform's via resistances, which extraction reads from the database
# The technology LEF gives the cuts none, so the router's extraction took every via as a short. The
# sign-off extraction counts them, and the spine paths into bank 0 read 29 ps worse there (run 39).
proc set_cut_resistances {} {
  set file [open $::platform_dir/setRC.tcl]
  set cuts 0
  while {[gets $file line] >= 0} {
    if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> layer kohms]} {
      [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohms * 1000.0}]
      incr cuts
    }
  }
  close $file
  if {$cuts == 0} {
    error "no via resistance in $::platform_dir/setRC.tcl"
  }
}

# Return the signal nets whose pins span more than length um, clocks left out
proc long_nets {length} {
  set clock_nets [lmap net [get_nets -of_objects [get_ports {core_clk ring_clk}]] {get_full_name $net}]
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getName] in $clock_nets} continue
    set box [$net getTermBBox]
    if {[$box dx] + [$box dy] > $length * [dbu]} {
      lappend nets [$net getName]
    }
  }
  return $nets
}


# Return the bank's own clock tree delay behind a clock pin at a slew, in ps, from its slow view
# The view gives it as the pin's max_clock_tree_path, a table over the input slew.
proc bank_tree_delay {clock_pin slew} {
  if {![info exists ::bank_tree_tables($clock_pin)]} {
    set file [open $::bank_view_dir/hkc_bank_slow.lib]
    set text [read $file]
    close $file
    set start [string first "pin(\"$clock_pin\")" $text]
    if {$start < 0} {
      error "the bank's slow view has no pin $clock_pin"
    }
    set arc [string first "max_clock_tree_path" $text $start]
    set next_pin [string first "pin(" $text [expr {$start + 4}]]
    if {$arc < 0 || ($next_pin >= 0 && $arc > $next_pin)} {
      error "the bank's slow view gives no clock tree delay behind $clock_pin"
    }
    if {![regexp -start $arc {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template values]} {
      error "the bank's slow view has no cell_rise table behind $clock_pin"
    }
    set at [string first "lu_table_template($template)" $text]
    if {$at < 0 || ![regexp -start $at {index_1\("([^"]*)"\)} $text -> index]} {
      error "the bank's slow view has no index for $template"
    }
    set ::bank_tree_tables($clock_pin) [list [split $index ,] [split $values ,]]
  }
  lassign $::bank_tree_tables($clock_pin) slews values
  if {$slew <= [lindex $slews 0]} {
    return [lindex $values 0]
  }
  for {set k 1} {$k < [llength $slews]} {incr k} {
    set s1 [lindex $slews $k]
    if {$slew <= $s1} {
      set s0 [lindex $slews [expr {$k - 1}]]
      set v0 [lindex $values [expr {$k - 1}]]
      set v1 [lindex $values $k]
      return [expr {$v0 + double($slew - $s0) / ($s1 - $s0) * ($v1 - $v0)}]
    }
  }
  return [lindex $values end]
}

# Return the latest clock arrival at the banks' registers at SS: each bank pin's arrival and the bank's tree
proc latest_bank_register {clock_pin} {
  set latest ""
  foreach pin [get_pins u_bank_*/$clock_pin] {
    set inside [expr {[get_property $pin arrival_max_rise] + [bank_tree_delay $clock_pin [get_property $pin slew_max_rise]]}]
    if {$latest eq "" || $inside > $latest} {
      set latest $inside
    }
  }
  if {$latest eq ""} {
    error "no bank pin $clock_pin found"
  }
  return $latest
}
