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
