# hkc_bank scan shift mode

set_units -time ps -capacitance fF

# clocks from the tester
create_clock -name core_clk -period 5000 [get_ports core_clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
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
# Hold scan_en high, because this mode covers shifting only and capture is
# timed in the functional modes.
set_case_analysis 1 [get_ports scan_en]

# neighbours' drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# budgets from the port registers' mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# every port at 40% of the shift period
set core_inputs [get_ports {req0_valid req0_data[*] req1_valid req1_data[*] rsp0_credit rsp1_credit mbist_start core_rst_n lop_valid lop_data[*] ack_credit time_base[*]}]
set core_outputs [get_ports {req0_credit req1_credit rsp_valid rsp_port rsp_data[*] mbist_done mbist_fail bank_ready bank_idle lop_credit ack_valid ack_data[*]}]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] ring_out_ready ring_rst_n bank_id[*]}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_data[*]}]

# Chains 0 to 125 hold core flops and 126 to 131 ring flops (hkc_pkg).
set core_chains 126
foreach port [get_ports {scan_in[*]}] {
  regexp {\[(\d+)\]} [get_name $port] -> chain
  if {$chain < $core_chains} {
    lappend core_inputs $port
    lappend core_outputs [get_ports scan_out\[$chain\]]
  } else {
    lappend ring_inputs $port
    lappend ring_outputs [get_ports scan_out\[$chain\]]
  }
}

set_input_delay {*}$core_outside -max 2000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 2000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set_input_delay {*}$ring_outside -max 2000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 2000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# core and ring crossings
# The crossings are the functional ones, which capture nothing while scan_en
# is high. Bound each to one shift period and drop the hold check, as in the
# functional modes.
set sync_first_stages [get_pins {*.meta*/D}]
set_max_delay 5000 -ignore_clock_latency -to $sync_first_stages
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
  set_max_delay 5000 -ignore_clock_latency -from $held -to $captured
  set_false_path -hold -from $held -to $captured
}
