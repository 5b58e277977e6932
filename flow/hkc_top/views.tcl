# hkc_top hand-off views

source flow/lib/common.tcl

set out_dir $::env(HANDOFF_OUT)
set final_dir $build_dir/final
set session $::env(HANDOFF_SESSION)
set started [clock milliseconds]
set corner_libraries {slow SS typical TT fast FF}

proc progress {text} {
  puts [format "views %s, %5.1f s: %s" $::session [expr {([clock milliseconds] - $::started) / 1000.0}] $text]
}

# Read the libraries of the named corners, each with the bank's view of that corner
proc read_corners {corners} {
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set view $::bank_view_dir/hkc_bank_$corner.lib
    if {![file exists $view]} {
      error "the bank's $corner view $view is missing"
    }
    set ::macro_libraries [list $view]
    read_libraries [dict get $::corner_libraries $corner] [expr {[llength $corners] > 1 ? $corner : ""}]
  }
}

# Keep the supply pins' M9 shapes and the obstructions of the signal layers
# The written abstract also holds the rails' M1 and M2 ends and the M8 straps as supply pin shapes, and the
# grid and implant layers as obstructions. The block is fed on M9 alone.
proc trim_abstract {from to} {
  set kept_obstructions {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7}
  set input [open $from]
  set output [open $to w]
  set section ""
  set keep 1
  set dropped 0
  while {[gets $input line] >= 0} {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      set section [expr {$pin in {VDD VSS} ? "supply" : "pin"}]
      set keep 1
    } elseif {[regexp {^\s*OBS\s*$} $line]} {
      set section obs
      set keep 1
    } elseif {[regexp {^\s*END\s+(VDD|VSS)\s*$} $line] || ($section eq "obs" && [regexp {^\s*END\s*$} $line])} {
      set section ""
      set keep 1
    } elseif {$section in {supply obs} && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      set keep [expr {$section eq "supply" ? $layer eq "M9" : $layer in $kept_obstructions}]
    } elseif {$section eq "supply" && [regexp {^\s*END\s*$} $line]} {
      set keep 1
    }
    if {$keep} {
      puts $output $line
    } else {
      incr dropped
    }
  }
  close $input
  close $output
  return $dropped
}

# Return the edge that a pin shape touches
proc pin_edge {box die} {
  set edges {}
  if {[$box yMax] == [$die yMax]} { lappend edges north }
  if {[$box yMin] == [$die yMin]} { lappend edges south }
  if {[$box xMin] == [$die xMin]} { lappend edges west }
  if {[$box xMax] == [$die xMax]} { lappend edges east }
  return [join $edges ,]
}

# Write every signal pin with its edge, layer and place
proc write_pins {path} {
  set block_db [ord::get_db_block]
  set die [$block_db getDieArea]
  set file [open $path w]
  puts $file "pin\tdirection\tedge\tlayer\tx\ty"
  set inner {}
  foreach term [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block_db getBTerms]] {
    if {[$term getSigType] in {POWER GROUND}} continue
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        set edge [pin_edge $box $die]
        if {$edge eq ""} {
          lappend inner [$term getName]
        }
        puts $file [format "%s\t%s\t%s\t%s\t%.3f\t%.3f" [$term getName] [string tolower [$term getIoType]] $edge \
          [[$box getTechLayer] getName] [expr {([$box xMin] + [$box xMax]) / 2.0 / [dbu]}] \
          [expr {([$box yMin] + [$box yMax]) / 2.0 / [dbu]}]]
      }
    }
  }
  close $file
  if {[llength $inner]} {
    error "[llength $inner] pin shapes touch no edge of the die, the first [lindex $inner 0]"
  }
}

# Timing view of one corner
if {$session in {slow typical fast}} {
  set corner $session
  read_corners $corner
  read_db $final_dir/$block.odb
  read_spef $final_dir/$block.spef
  progress "layout and parasitics read"

  # Read the functional constraints without the port drivers
  # write_timing_model counts a driving cell into every arc of its port, and the top's SDC sets one on
  # every input, so the view is written from a copy without those lines.
  set file [open $sdc_file]
  set lines [split [read $file] \n]
  close $file
  set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
  if {[llength $kept] == [llength $lines]} {
    error "$sdc_file sets no driving cell, so the view's copy of it is not the one this script expects"
  }
  file mkdir $out_dir/work
  set view_sdc $out_dir/work/func_views_$corner.sdc
  set file [open $view_sdc w]
  puts $file [join $kept \n]
  close $file
  set ::clock_tree_built 1
  set timing_view 1
  read_sdc $view_sdc
  set_propagated_clock [all_clocks]
  progress "constraints read, [expr {[llength $lines] - [llength $kept]}] driver lines left out"

  # Write the timing model
  file mkdir $out_dir/lib
  write_timing_model -library_name ${block}_$corner -cell_name $block $out_dir/lib/${block}_$corner.lib
  progress "timing model written"

  # Record the port registers' mean clock arrival
  set file [open $out_dir/work/latency_$corner.tsv w]
  puts $file "clock\tcorner\tmean_arrival_ps"
  foreach clock {core_clk ring_clk} {
    set mean [mean_clock_arrival $clock]
    if {$mean <= 0} {
      error "$clock reaches no register of the strip at $corner"
    }
    puts $file [format "%s\t%s\t%.1f" $clock $corner $mean]
    progress [format "%s mean arrival %.1f ps" $clock $mean]
  }
  close $file

  # Write the abstract and the pin list once
  if {$corner eq "slow"} {
    file mkdir $out_dir/lef
    write_abstract_lef -bloat_occupied_layers $out_dir/work/$block.full.lef
    set dropped [trim_abstract $out_dir/work/$block.full.lef $out_dir/lef/$block.lef]
    progress "abstract written, $dropped lines of other layers left out"
    write_pins $out_dir/work/pins.tsv
    progress "pins by edge written"
  }
} elseif {$session in {func mbist shift}} {
  # Constraints of one mode, with the port budgets' reference register chosen at all three corners
  set mode $session
  read_corners {slow typical fast}
  read_db $final_dir/$block.odb
  read_spef $final_dir/$block.spef
  progress "layout and parasitics read"
  set ::clock_tree_built 1
  read_sdc constraints/hkc_top/$mode.sdc
  set_propagated_clock [all_clocks]
  file mkdir $out_dir/sdc
  set sdc_out $out_dir/sdc/${block}_$mode.sdc
  write_sdc -digits 3 $sdc_out

  # Name the units ahead of the first constraint
  # The writer gives times and loads in the session's units and does not say which.
  set file [open $sdc_out]
  set text [read $file]
  close $file
  set at [string first "current_design" $text]
  if {$at < 0} {
    error "$sdc_out has no current_design line"
  }
  set file [open $sdc_out w]
  puts -nonewline $file "[string range $text 0 $at-1]set_units -time ps -capacitance fF\n[string range $text $at end]"
  close $file
  progress "constraints written"
} else {
  error "HANDOFF_SESSION must be slow, typical, fast, func, mbist or shift, not '$session'"
}

progress "done"
