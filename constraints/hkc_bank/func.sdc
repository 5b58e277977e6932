# hkc_bank functional mode

set_units -time ps -capacitance fF

# clocks
create_clock -name core_clk -period 833 [get_ports core_clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has a typical view only, so its delays take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells fakeram_256x128/fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells fakeram_256x128/fakeram_256x128]

# scan enable
if {[info exists scan_free]} {
  # The flow leaves scan_en switching, so shift paths get hold repair. It
  # changes only while both clocks are stopped, so bound it to one core period
  # into either domain and drop its hold check.
  set_input_delay -clock core_clk 0 [get_ports scan_en]
  set_max_delay 833 -ignore_clock_latency -from [get_ports scan_en]
  set_false_path -hold -from [get_ports scan_en]
} else {
  # Hold scan_en low, because shift paths are timed in the shift mode.
  set_case_analysis 0 [get_ports scan_en]
}

# neighbours' drivers and loads
# The block's timing view is written without the drivers, which it would
# count into every arc.
if {![info exists timing_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# budgets from the port registers' mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# request and response spine (north edge)
# Every spine port is one cycle of wire from a register at the top, up to
# 700 um away. The outside keeps 550 ps of the 833 ps cycle for that wire.
set north_inputs [get_ports {req0_valid req0_data[*] req1_valid req1_data[*] rsp0_credit rsp1_credit mbist_start}]
set north_outputs [get_ports {req0_credit req1_credit rsp_valid rsp_port rsp_data[*] mbist_done mbist_fail bank_ready bank_idle}]
set_input_delay {*}$core_outside -max 550 $north_inputs
set_input_delay {*}$core_outside -min 0 $north_inputs
set_output_delay {*}$core_outside -max 550 $north_outputs
set_output_delay {*}$core_outside -min 0 $north_outputs

# core reset (north edge)
# The bank registers the reset at its edge, so the pin is a spine port like the others.
set_input_delay {*}$core_outside -max 550 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]

# lease spine and time base (south edge)
set south_inputs [get_ports {lop_valid lop_data[*] ack_credit time_base[*]}]
set south_outputs [get_ports {lop_credit ack_valid ack_data[*]}]
set_input_delay {*}$core_outside -max 550 $south_inputs
set_input_delay {*}$core_outside -min 0 $south_inputs
set_output_delay {*}$core_outside -max 550 $south_outputs
set_output_delay {*}$core_outside -min 0 $south_outputs

# register ring (west and east edges)
# A ring hop joins two neighbouring banks across a 10 um channel, so the two
# ends split the 4 ns cycle evenly.
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] ring_out_ready ring_rst_n bank_id[*]}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_outside -max 2000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 2000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# scan ports
# Each chain's ports go on its own clock and take 333 ps, 40% of the core
# period. Chains 0 to 125 hold core flops and 126 to 131 ring flops (hkc_pkg).
set core_chains 126
set core_scan {}
set ring_scan {}
foreach port [get_ports {scan_in[*]}] {
  regexp {\[(\d+)\]} [get_name $port] -> chain
  if {$chain < $core_chains} {
    lappend core_scan $port [get_ports scan_out\[$chain\]]
  } else {
    lappend ring_scan $port [get_ports scan_out\[$chain\]]
  }
}
foreach {outside ports} [list $core_outside $core_scan $ring_outside $ring_scan] {
  set inputs [get_ports $ports -filter "direction == input"]
  set outputs [get_ports $ports -filter "direction == output"]
  set_input_delay {*}$outside -max 333 $inputs
  set_input_delay {*}$outside -min 0 $inputs
  set_output_delay {*}$outside -max 333 $outputs
  set_output_delay {*}$outside -min 0 $outputs
}

# core and ring crossings
# The clocks are asynchronous. A crossing is either a two-flop synchronizer or
# a handshake register whose held word stays still until its request has passed
# such a synchronizer. Bound the wire into each first stage and each held word
# to one core period and drop the hold check.
set sync_first_stages [get_pins {*.meta*/D}]
set_max_delay 833 -ignore_clock_latency -to $sync_first_stages
set_false_path -hold -to $sync_first_stages

# Pair each handshake's held word with its captured word
set crossings {}
foreach cell [get_cells {*_cdc.hold*}] {
  lappend crossings [regsub {\.hold.*} [get_full_name $cell] {}]
}
foreach crossing [lsort -unique $crossings] {
  set held [get_cells -quiet $crossing.hold*]
  set captured [get_cells -quiet $crossing.dst_data*]
  if {![llength $held] || ![llength $captured]} {
    continue
  }
  # Same reason: the held word is read only after its request is synchronized.
  set_max_delay 833 -ignore_clock_latency -from $held -to $captured
  set_false_path -hold -from $held -to $captured
}
