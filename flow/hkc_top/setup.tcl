# hkc_top settings

# stage folder and views
set build_dir build/hkc_top
set sdc_file constraints/hkc_top/func.sdc
set bank_view_dir build/hkc_bank/views
if {[info exists ::env(TOP_BANK_VIEWS)]} {
  set bank_view_dir $::env(TOP_BANK_VIEWS)
}
set macro_lefs [list $bank_view_dir/hkc_bank.lef]
set macro_libraries [list $bank_view_dir/hkc_bank_slow.lib]

# floorplan
set bank_master hkc_bank
set bank_count 8
set bank_channel 10.0
set end_space 15.0
set north_band 100.0
set south_band 56.0
set site_width 0.054
set row_height 0.270
# Snap bank x to 0.432 um and y to 2.16 um so that the bank's M4 and M5 pin tracks and the rows line up
# with the top's.
set bank_x_grid 0.432
set bank_y_grid 2.16
# Cut rows half a channel and a site around each bank, so no row is left in a channel and the top's cells
# keep to the bands. The snap can widen a channel by one x grid step.
set macro_halo [expr {($bank_channel + $bank_x_grid) / 2 + $site_width}]

# pins
set pin_pitch 0.24
set pin_depth 0.5

# routing
set min_layer M2
set max_layer M7
set clock_min_layer M4
set spine_layers M4-M6
set spine_length 150.0
# Repeat the spine every 100 um with one strong buffer. At 150 um the routed stages took 120 to 142 ps
# (run 35), since the wire's own delay grows with the square of its length; the repair left a small
# buffer every 60 um. Nets from or to a bank that span 300 um or more get the planned repeaters.
set spine_plan_length 300.0
set repeater_spacing 100.0
set repeater_reach 30.0
set repeater_cell BUFx12f_ASAP7_75t_SL

# clock tree and hold
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_buffers {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set setup_margin 10
set hold_margin 10
set hold_pad_cell BUFx2_ASAP7_75t_R
set hold_pad_rounds 6
set hold_pad_setup_slack 60
set slew_margin 20
# Pad input ports with the delay cell, which gives about 40 ps at FF where the hold buffer gives 15.
set port_hold_cell HB4xp67_ASAP7_75t_R

# placement and repair
# Scan flops and clock gates come only from the flow's own steps.
set place_density 0.30
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICG* DFFASRHQN*}

# fill, in each threshold voltage, because a filler must match its neighbours' implant
set fill_cells {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}

# scan, with the chain counts of the package
set file [open rtl/hkc_pkg.sv]
set package [read $file]
close $file
regexp {SCAN_CORE_CHAINS\s*=\s*(\d+)} $package -> core_chains
regexp {SCAN_RING_CHAINS\s*=\s*(\d+)} $package -> ring_chains
regexp {SCAN_TOP_CORE_CHAINS\s*=\s*(\d+)} $package -> top_core_chains
regexp {SCAN_TOP_RING_CHAINS\s*=\s*(\d+)} $package -> top_ring_chains
set max_chain_flops 800
# asynchronous pins, whose first flops are synchronizer stages that no chain may end on
# The constraints set async_inputs to port objects, so this list keeps a name of its own.
set async_pins {core_rst_n ring_rst_n mbist_start}
set bank_scan_report build/hkc_bank/stitch/report.txt

# top chains by band
# Each chain of the top's own flops stays in one band, so the south band takes the first chains of each
# clock in scan_in_top and the north band the rest. The counts follow the placed flops of each band
# with 10% headroom (14,242 core flops north and 3,883 south).
set south_core_chains 6
set south_ring_chains 1
set top_chain_bands {}
for {set chain 0} {$chain < $top_core_chains + $top_ring_chains} {incr chain} {
  if {$chain < $top_core_chains} {
    set band [expr {$chain < $south_core_chains ? "south" : "north"}]
  } else {
    set band [expr {$chain - $top_core_chains < $south_ring_chains ? "south" : "north"}]
  }
  lappend top_chain_bands $band
}
