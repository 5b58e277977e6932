# Routed layout check

source flow/lib/common.tcl

# Return an environment setting, or its default
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set layout [setting CHECK_LAYOUT $build_dir/final/$block.odb]
set stage_report [setting CHECK_STAGE_REPORT $build_dir/final/report.txt]
set drc_reports [setting CHECK_DRC_REPORTS $build_dir/route/drc.rpt]
set report_file [setting CHECK_OUT $build_dir/final/routed_check.txt]
set modes {}
foreach file [lsort [glob -nocomplain constraints/$block/*.sdc]] {
  lappend modes [file rootname [file tail $file]]=$file
}
set modes [setting CHECK_MODES $modes]
set fault_limit 20

file mkdir [file dirname $report_file]
set report [open $report_file.new w]
puts $report "layout $layout"

# Write one check's count and its first faults
proc record {kind scope checked faults} {
  puts $::report "check $kind $scope [llength $faults] $checked"
  foreach fault [lrange $faults 0 $::fault_limit-1] {
    puts $::report "fault $kind $scope $fault"
  }
  puts "check_routed: $kind $scope: [llength $faults] faults in $checked"
}

# Read the layout and the slow libraries
read_libraries
if {[file extension $layout] eq ".def"} {
  read_layouts
  read_def $layout
} else {
  read_db $layout
}
set block_db [ord::get_db_block]
set tech [ord::get_db_tech]
set libraries [lmap library [get_libs *] {get_name $library}]

# Run a script with its output kept, and return whether it failed and the output
proc capture {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set output [sta::redirect_string_end]
  if {$failed} {
    append output \n $message
  }
  return [list $failed $output]
}

# Read one mode's constraints into a scene of its own
# Variables that the files set are cleared afterwards, because the MBIST files
# of the top test for them.
proc read_mode {mode file} {
  set_mode $mode
  define_scene $mode -mode $mode -liberty $::libraries
  lassign [capture {read_sdc -mode $mode $file}] failed warnings
  puts $warnings
  set lines [split [string trim $warnings] \n]
  record sdc_error $mode 1 [expr {$failed ? [list [lindex $lines end]] : {}}]
  set unmatched {}
  foreach line $lines {
    if {[regexp {not found} $line]} {
      lappend unmatched $line
    }
  }
  record unmatched $mode [llength $lines] $unmatched
  foreach name [info globals] {
    if {$name ni $::base_globals} {
      unset ::$name
    }
  }
}

# Read every mode as sign-off reads it, with the tree built and scan_en held
set ::clock_tree_built 1
set base_globals [concat [info globals] {base_globals entry mode file}]
foreach entry $modes {
  lassign [split $entry =] mode file
  puts $report "mode $mode $file"
  read_mode $mode $file
}

# Count the endpoints that no constraint reaches in each mode
# The timer lists an endpoint whose only late bound is a set_max_delay from an
# unclocked port, such as a reset synchronizer's first stage. Such an endpoint
# is noted, and only one with no late check at all is a fault.
foreach entry $modes {
  set mode [lindex [split $entry =] 0]
  set_mode $mode
  lassign [capture {check_setup -verbose -unconstrained_endpoints}] failed text
  if {$failed} {
    puts $report "unparsed check_setup $mode [string map {\n " "} $text]"
  }
  set listed {}
  set count 0
  foreach line [split $text \n] {
    if {[regexp {There (?:are|is) (\d+) unconstrained endpoints?} $line -> count]} {
      continue
    }
    if {[regexp {^\s+(\S+)$} $line -> pin]} {
      lappend listed $pin
    } elseif {[string trim $line] ne ""} {
      puts $report "unparsed check_setup $mode $line"
    }
  }
  if {$count != [llength $listed]} {
    puts $report "unparsed check_setup $mode count $count, listed [llength $listed]"
  }

  set bounded {}
  if {[llength $listed]} {
    set pins [get_pins -quiet $listed]
    set ports [get_ports -quiet $listed]
    lassign [capture {report_checks -to [concat $pins $ports] -path_delay max -format end \
      -group_path_count [llength $listed] -endpoint_path_count 1}] failed paths
    foreach line [split $paths \n] {
      if {[regexp {^(\S+) \(.*\((MET|VIOLATED)\)$} $line -> pin]} {
        lappend bounded $pin
      }
    }
  }
  set endpoints {}
  foreach pin $listed {
    if {$pin in $bounded} {
      puts $report "note unconstrained $mode $pin has a late bound only"
    } else {
      lappend endpoints $pin
    }
  }
  set checked [expr {[llength [all_registers -data_pins]] + [llength [all_outputs]]}]
  record unconstrained $mode $checked $endpoints
}

# Check the placement of cells and macros
set placement_faults {}
if {[catch {check_placement -verbose} message]} {
  lappend placement_faults "check_placement failed ($message), see the log"
}
record placement all [llength [$block_db getInsts]] $placement_faults

# Return the track patterns of a layer across its preferred direction
proc tracks {layer} {
  if {[dict exists $::track_cache [$layer getName]]} {
    return [dict get $::track_cache [$layer getName]]
  }
  set grid [$::block_db findTrackGrid $layer]
  if {$grid eq "NULL"} {
    dict set ::track_cache [$layer getName] {}
    return {}
  }
  set patterns {}
  if {[$layer getDirection] eq "HORIZONTAL"} {
    for {set i 0} {$i < [$grid getNumGridPatternsY]} {incr i} {
      lappend patterns [$grid getGridPatternY $i]
    }
  } else {
    for {set i 0} {$i < [$grid getNumGridPatternsX]} {incr i} {
      lappend patterns [$grid getGridPatternX $i]
    }
  }
  dict set ::track_cache [$layer getName] $patterns
  return $patterns
}

# Tell whether a coordinate lies on one of the track patterns
proc on_track {coordinate patterns} {
  foreach pattern $patterns {
    lassign $pattern origin count step
    set offset [expr {$coordinate - $origin}]
    if {$offset >= 0 && $offset % $step == 0 && $offset / $step < $count} {
      return 1
    }
  }
  return 0
}

# Return a master shape in the coordinates of an instance
proc placed_box {inst shape} {
  set box [odb::Rect]
  $box init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
  [$inst getTransform] apply $box
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Tell whether two boxes share some area
proc overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}

# Check each macro's status, place, grid and pin tracks
set track_cache {}
set macros {}
foreach inst [$block_db getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set core [$block_db getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set grid [$tech getManufacturingGrid]
set macro_faults {}
foreach inst $macros {
  set name [$inst getName]
  set status [$inst getPlacementStatus]
  if {$status ni {FIRM LOCKED FIXED COVER}} {
    lappend macro_faults "$name status $status"
  }
  set box [$inst getBBox]
  lassign $core_box x1 y1 x2 y2
  if {[$box xMin] < $x1 || [$box yMin] < $y1 || [$box xMax] > $x2 || [$box yMax] > $y2} {
    lappend macro_faults "$name outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend macro_faults "$name off the manufacturing grid at $x $y"
  }
  set off_track 0
  set pins 0
  foreach term [[$inst getMaster] getMTerms] {
    if {[$term getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    foreach pin [$term getMPins] {
      foreach shape [$pin getGeometry] {
        set layer [$shape getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
          continue
        }
        lassign [placed_box $inst $shape] px1 py1 px2 py2
        if {[$layer getDirection] eq "HORIZONTAL"} {
          set centre [expr {($py1 + $py2) / 2}]
        } else {
          set centre [expr {($px1 + $px2) / 2}]
        }
        incr pins
        if {![on_track $centre [tracks $layer]]} {
          incr off_track
        }
      }
    }
  }
  if {$off_track} {
    lappend macro_faults "$name $off_track of $pins pin shapes off their layer's tracks"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [lindex $macros $i]
  set a_box [$a getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [lindex $macros $j]
    set b_box [$b getBBox]
    if {[overlap [list [$a_box xMin] [$a_box yMin] [$a_box xMax] [$a_box yMax]] \
           [list [$b_box xMin] [$b_box yMin] [$b_box xMax] [$b_box yMax]]]} {
      lappend macro_faults "[$a getName] overlaps [$b getName]"
    }
  }
}
record macro all [llength $macros] $macro_faults

# Check that every supply pin is on its own supply net
set supply_nets {POWER VDD GROUND VSS}
set supply_faults {}
set supply_pins 0
foreach inst [$block_db getInsts] {
  foreach pin [$inst getITerms] {
    set type [$pin getSigType]
    if {![dict exists $supply_nets $type]} {
      continue
    }
    incr supply_pins
    set net [$pin getNet]
    set name [expr {$net eq "NULL" ? "nothing" : [$net getName]}]
    if {$name ne [dict get $supply_nets $type]} {
      lappend supply_faults "[$inst getName]/[[$pin getMTerm] getName] on $name"
    }
  }
}
record supply_pin all $supply_pins $supply_faults

# Gather the special wires of each supply net by layer
# A via counts on both its layers.
set wires {}
foreach name {VDD VSS} {
  set net [$block_db findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$box getTechLayer] getName]]
      }
      foreach layer $layers {
        dict lappend wires $name,$layer $shape
      }
    }
  }
}

# Check that a supply wire lands on some shape of each macro supply pin
set wire_faults {}
set macro_pins 0
foreach inst $macros {
  foreach term [[$inst getMaster] getMTerms] {
    set type [$term getSigType]
    if {![dict exists $supply_nets $type]} {
      continue
    }
    incr macro_pins
    set name [dict get $supply_nets $type]
    set landed 0
    foreach pin [$term getMPins] {
      foreach shape [$pin getGeometry] {
        set layer [$shape getTechLayer]
        if {$layer eq "NULL" || ![dict exists $wires $name,[$layer getName]]} {
          continue
        }
        set pin_box [placed_box $inst $shape]
        foreach wire [dict get $wires $name,[$layer getName]] {
          if {[overlap $wire $pin_box]} {
            set landed 1
            break
          }
        }
        if {$landed} {
          break
        }
      }
      if {$landed} {
        break
      }
    }
    if {!$landed} {
      lappend wire_faults "[$inst getName]/[$term getName] has no $name wire"
    }
  }
}
record supply_wire all $macro_pins $wire_faults

# Find signal nets of two or more pins without a wire
set unrouted {}
set signal_nets 0
foreach net [$block_db getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [expr {[$net getITermCount] + [$net getBTermCount]}]
  if {$pins < 2} {
    continue
  }
  incr signal_nets
  if {[$net getWire] eq "NULL"} {
    lappend unrouted "[$net getName] ($pins pins)"
  }
}
record unrouted all $signal_nets $unrouted

# Count the router's violations, then check the final wires afresh
proc drc_violations {file} {
  set handle [open $file]
  set violations [regexp -all -line {violation type} [read $handle]]
  close $handle
  return $violations
}

foreach file $drc_reports {
  if {![file exists $file]} {
    record drc $file 0 [list "no report"]
    continue
  }
  set count [drc_violations $file]
  record drc $file 1 [expr {$count ? [list "$count violations"] : {}}]
}
set fresh_report [file rootname $report_file]_drc.rpt
file delete $fresh_report
drt::check_drc -output_file $fresh_report
if {[file exists $fresh_report]} {
  set count [drc_violations $fresh_report]
  record drc fresh 1 [expr {$count ? [list "$count violations in $fresh_report"] : {}}]
} else {
  record drc fresh 0 [list "no report written"]
}

# Copy the slack of the final stage report
if {[file exists $stage_report]} {
  set handle [open $stage_report]
  foreach line [split [read $handle] \n] {
    if {[regexp {^(\w+): setup WNS (\S+) ps, TNS (\S+) ps, hold WNS (\S+) ps$} $line -> corner setup total hold]} {
      puts $report "slack $corner setup $setup hold $hold"
    }
  }
  close $handle
} else {
  puts $report "missing $stage_report"
}

puts $report end
close $report
file rename -force $report_file.new $report_file
puts "check_routed: wrote $report_file"
