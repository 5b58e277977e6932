# hkc_top scan shift mode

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

# test straps
# Hold scan_en high, because this mode covers shifting only and capture is timed in the functional modes.
set_case_analysis 1 [get_ports scan_en]
# Hold mbist_mode low, because no BIST run is started while the chains shift.
set_case_analysis 0 [get_ports mbist_mode]

# neighbours' drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# budgets from the port registers' mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# scan chains
# Chains 0 to 125 of scan_in hold core flops and 126 to 131 ring flops (SCAN_CORE_CHAINS in the package),
# and chains 0 to 25 of scan_in_top core flops and 26 and 27 ring flops (SCAN_TOP_CORE_CHAINS).
set core_scan_in {}
set core_scan_out {}
set ring_scan_in {}
set ring_scan_out {}
foreach {input_bus output_bus first_ring} {scan_in scan_out 126 scan_in_top scan_out_top 26} {
  foreach port [get_ports $input_bus\[*\]] {
    regexp {\[(\d+)\]} [get_name $port] -> chain
    if {$chain < $first_ring} {
      lappend core_scan_in $port
      lappend core_scan_out [get_ports $output_bus\[$chain\]]
    } else {
      lappend ring_scan_in $port
      lappend ring_scan_out [get_ports $output_bus\[$chain\]]
    }
  }
}

# scan ports at 40% of the shift period
set_input_delay {*}$core_outside -max 2000 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 2000 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$ring_outside -max 2000 $ring_scan_in
set_input_delay {*}$ring_outside -min 0 $ring_scan_in
set_output_delay {*}$ring_outside -max 2000 $ring_scan_out
set_output_delay {*}$ring_outside -min 0 $ring_scan_out

# functional ports at 40% of the shift period
set core_inputs [get_ports {lkp0_valid lkp0_data[*] lkp1_valid lkp1_data[*] lease_valid lease_data[*] lease_ack_ready time_base[*]}]
set core_outputs [get_ports {lkp0_ready lkp1_ready rsp0_valid rsp0_data[*] rsp1_valid rsp1_data[*] lease_ready lease_ack_valid lease_ack_data[*]}]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] ring_out_ready}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_data[*]}]
set_input_delay {*}$core_outside -max 2000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 2000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set_input_delay {*}$ring_outside -max 2000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 2000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# core and ring crossings
# Core and ring chains are apart, and the functional crossings are handshake registers as in the
# functional modes. Bound each crossing to one shift period and drop its hold check.
set_max_delay 5000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay 5000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# asynchronous inputs
set async_inputs [get_ports {core_rst_n ring_rst_n mbist_start}]
# Resets and mbist_start only reach two-flop synchronizers, so bound the wire to one shift period and
# drop the hold check.
set_max_delay 5000 -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs

# MBIST result levels
set bist_outputs [get_ports {mbist_done mbist_fail}]
# mbist_done and mbist_fail are levels that the tester reads without a clock, so bound the path to the
# pin to one shift period and drop the hold check.
set_max_delay 5000 -ignore_clock_latency -to $bist_outputs
set_false_path -hold -to $bist_outputs
