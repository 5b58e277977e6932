# Common stage settings and procedures

set block $::env(BLOCK)
set platform_dir $::env(PLATFORM_DIR)
set build_dir build/$block
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set vts {L R SL}
source flow/$block/setup.tcl

set_thread_count $threads

# Take the router's own options, which tools/ keeps apart from the flow
set tool_options {}
if {[info exists ::env(PNR_OPTIONS)] && $::env(PNR_OPTIONS) ne ""} {
  source $::env(PNR_OPTIONS)
}

# Return the router's own options for one command, if it has any
proc tool_options {command} {
  if {[dict exists $::tool_options $command]} {
    return [dict get $::tool_options $command]
  }
  return {}
}

# Apply the router's own repair settings, if it has any
proc apply_tool_settings {} {
  if {[llength [tool_options set_opt_config]]} {
    set_opt_config {*}[tool_options set_opt_config]
  }
}

# Read the cell libraries of one corner (SS unless named) and the macro views
# With a scene name the files go to that timing corner of the session.
proc read_libraries {{corner SS} {scene ""}} {
  set lib_dir $::platform_dir/lib/NLDM
  set to_scene [expr {$scene eq "" ? {} : [list -corner $scene]}]
  foreach vt {LVT RVT SLVT} {
    foreach {group date} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
      read_liberty {*}$to_scene $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib.gz
    }
    read_liberty {*}$to_scene $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  foreach lib $::macro_libraries {
    read_liberty {*}$to_scene $lib
  }
}

# Read the slow and fast libraries as two corners, for setup and hold repair together
proc read_corner_libraries {} {
  define_corners slow fast
  read_libraries SS slow
  read_libraries FF fast
}

proc read_layouts {} {
  read_lef $::platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $::vts {
    read_lef $::platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $::macro_lefs {
    read_lef $lef
  }
}

# Open the database of an earlier stage with timing
# Once the tree is built, the constraints count port budgets from the
# registers' mean clock arrival, so a later stage sets clock_tree_built first.
proc open_stage {stage {corners slow}} {
  if {$corners eq "slow"} {
    read_libraries
  } else {
    read_corner_libraries
  }
  read_db $::build_dir/$stage/$::block.odb
  set ::scan_free 1
  read_sdc $::sdc_file
  source $::platform_dir/setRC.tcl
}

proc save_stage {stage} {
  file mkdir $::build_dir/$stage
  write_db $::build_dir/$stage/$::block.odb
  write_def $::build_dir/$stage/$::block.def
}

proc dbu {} {
  return [[ord::get_db_tech] getDbUnitsPerMicron]
}

# Report a stage: cells and SLVT share, area, slack at each corner, clocks and limits
proc report_stage {stage} {
  set report_file $::build_dir/$stage/report.txt
  set slvt 0
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      continue
    }
    incr cells
    if {[string match *_SL $master]} {
      incr slvt
    }
  }
  set lines [list [format "cells %d, SLVT %.1f%%" $cells [expr {100.0 * $slvt / $cells}]]]
  foreach scene [sta::scenes] {
    lappend lines [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" [$scene name] \
      [expr {1e12 * min(0, [sta::worst_slack_scene $scene max])}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e12 * min(0, [sta::worst_slack_scene $scene min])}]]
    lappend lines [format "%s: worst setup slack %.1f ps, worst hold slack %.1f ps" [$scene name] \
      [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
  }
  set report [open $report_file w]
  puts $report [join $lines \n]
  close $report
  report_design_area >> $report_file
  report_clock_skew -digits 1 >> $report_file
  report_clock_latency -digits 1 >> $report_file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
  report_checks -path_delay max -group_path_count 10 -format end >> $report_file
  report_checks -path_delay min -group_path_count 10 -format end >> $report_file
  report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $::build_dir/$stage/paths.txt
  report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $::build_dir/$stage/hold_paths.txt
  puts [join $lines \n]
}
