# Scan flop swap

source flow/lib/common.tcl

read_libraries
read_db $build_dir/floorplan/$block.odb

set db [ord::get_db]
set block_db [ord::get_db_block]
set scan_port [$block_db findBTerm scan_en]
set scan_enable [$scan_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block_db scan_en]
  $scan_port connect $scan_enable
}

# Swap each flop for its scan twin
# The twin has only QN, as the plain flop has, so the function is kept. The
# new instance takes the old name, which the constraints and the equivalence
# check look for.
set swapped 0
foreach inst [$block_db getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    continue
  }
  set name [$inst getName]
  set pins {}
  foreach pin {D CLK QN} {
    dict set pins $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block_db [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $pins {
    if {$net ne "NULL"} {
      [$twin findITerm $pin] connect $net
    }
  }
  [$twin findITerm SE] connect $scan_enable
  incr swapped
}

# Tie every clock gate's test enable to scan_en
set gates 0
foreach inst [$block_db getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set pin [$inst findITerm SE]
    if {[$pin getNet] ne $scan_enable} {
      $pin disconnect
      $pin connect $scan_enable
    }
    incr gates
  }
}

# Stop on any flop left without a twin
set left {}
foreach inst [$block_db getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $name]} {
    lappend left "[$inst getName] ($name)"
  }
}
if {[llength $left]} {
  error "registers without a scan twin: [lrange $left 0 9]"
}

save_stage scan
set report [open $build_dir/scan/report.txt w]
puts $report "flops swapped to scan flops: $swapped"
puts $report "clock gates on scan_en: $gates"
close $report
puts "scan swap: $swapped flops, $gates clock gates"
