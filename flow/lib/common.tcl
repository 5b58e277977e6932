# Common stage settings and procedures

set block $::env(BLOCK)
set platform_dir $::env(PLATFORM_DIR)
set build_dir build/$block
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set vts {L R SL}
source flow/$block/setup.tcl

set_thread_count $threads

# Read the cell libraries of one corner (SS unless named) and the macro views
proc read_libraries {{corner SS}} {
  set lib_dir $::platform_dir/lib/NLDM
  foreach vt {LVT RVT SLVT} {
    foreach {group date} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
      read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  foreach lib $::macro_libraries {
    read_liberty $lib
  }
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
proc open_stage {stage} {
  read_libraries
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
