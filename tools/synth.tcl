# Synthesis of one level

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# Read the slow libraries
# The SRAM view comes last, because the first file sets the units (ps, fF).
foreach vt $::env(SYNTH_VT) {
  foreach {group date} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_$date.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib
if {[info exists ::env(SYNTH_MACRO_LIBS)]} {
  foreach lib $::env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
  }
}

read_lef -tech $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef -library $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef

# Bar cells the flow cannot use
# DFFHQx4 has no scan twin with the same output, and the weak xp cells crowd
# the pins. Scan flops come in later, at the scan swap.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* DFFASRHQN*}

# Keep every register of the text
# The sign-off RTL check pairs registers by name, and the equivalence check
# compares stored values, so no register may be merged or inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep hardened blocks as boxes timed by their views
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  foreach module $::env(SYNTH_BLACKBOXES) {
    read_rtl -blackbox $module
  }
}
read_slang -top $top {*}$::env(SYNTH_RTL)

# Constrain with the flow's view of scan_en
set scan_free 1
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Gate wide enabled registers with the test-enabled clock gate
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 8 -auto

synthesize -effort medium
report_results
report_design_area
report_cell_usage -flat
report_checks -path_count 5

write_netlist $out
