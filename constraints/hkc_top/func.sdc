# hkc_top functional mode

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

# test straps
# The MBIST mode reads this file with mbist_mode_value set to 1.
if {![info exists mbist_mode_value]} {
  set mbist_mode_value 0
}
# Hold mbist_mode at its strap value, because the tester sets it before a run and never changes it during one.
# The ECO sets mbist_free and leaves it switching, so that its repair serves both modes: held at 0, it
# hid the MBIST start paths from every repair, and they missed setup at SS by 124 ps (run 56).
if {![info exists mbist_free]} {
  set_case_analysis $mbist_mode_value [get_ports mbist_mode]
}

# scan enable
if {[info exists scan_free]} {
  # The flow leaves scan_en switching, so shift paths get hold repair. The tester changes it only while
  # both clocks are stopped and waits a shift period before the next edge, so bound its tree across the
  # strip to one shift period and drop its hold check.
  set_max_delay 5000 -ignore_clock_latency -from [get_ports scan_en]
  set_false_path -hold -from [get_ports scan_en]
} else {
  # Hold scan_en low, because shift paths are timed in the shift mode.
  set_case_analysis 0 [get_ports scan_en]
}

# neighbours' drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# budgets from the port registers' mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# north edge: packet pipeline
set north_inputs [get_ports {lkp0_valid lkp0_data[*] lkp1_valid lkp1_data[*]}]
set north_outputs [get_ports {lkp0_ready lkp1_ready rsp0_valid rsp0_data[*] rsp1_valid rsp1_data[*]}]
set_input_delay {*}$core_outside -max 333 $north_inputs
set_input_delay {*}$core_outside -min 0 $north_inputs
set_output_delay {*}$core_outside -max 333 $north_outputs
set_output_delay {*}$core_outside -min 0 $north_outputs

# south edge: transport engine and time base
set south_inputs [get_ports {lease_valid lease_data[*] lease_ack_ready time_base[*]}]
set south_outputs [get_ports {lease_ready lease_ack_valid lease_ack_data[*]}]
set_input_delay {*}$core_outside -max 417 $south_inputs
set_input_delay {*}$core_outside -min 0 $south_inputs
set_output_delay {*}$core_outside -max 417 $south_outputs
set_output_delay {*}$core_outside -min 0 $south_outputs

# west and east edges: register ring
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] ring_out_ready}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_outside -max 1600 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 1600 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# core and ring crossings
# The clocks are asynchronous and every crossing is a handshake register whose data stays still until the
# request has passed two synchronizer flops. Bound each crossing to one core period and drop its hold check.
set_max_delay 833 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# asynchronous inputs
set async_inputs [get_ports {core_rst_n ring_rst_n mbist_start}]
# Resets and mbist_start may change at any time and only reach two-flop synchronizers, so bound the wire
# to the synchronizer to one core period and drop the hold check.
set_max_delay 833 -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs

# MBIST result levels
set bist_outputs [get_ports {mbist_done mbist_fail}]
# mbist_done and mbist_fail are levels that stay still until the next start, and the tester reads them
# without a clock, so bound the path to the pin to one core period and drop the hold check.
set_max_delay 833 -ignore_clock_latency -to $bist_outputs
set_false_path -hold -to $bist_outputs

# scan ports in the functional modes
# Chains 0 to 125 of scan_in run through the banks, with core flops, and 126 to 131 with ring flops
# (SCAN_CORE_CHAINS in the package). Chains 0 to 25 of scan_in_top hold the top's own core flops and 26
# and 27 its ring flops (SCAN_TOP_CORE_CHAINS). A scan output is driven by a functional flop in every
# mode, so the scan ports keep budgets here too. A core chain ends late in the cycle, in the east bank or
# in the band far from the east edge, so a core scan output leaves 200 ps outside, for a register beside
# the pin in the chip's test logic.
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
set_input_delay {*}$core_outside -max 333 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 200 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$ring_outside -max 1600 $ring_scan_in
set_input_delay {*}$ring_outside -min 0 $ring_scan_in
set_output_delay {*}$ring_outside -max 1600 $ring_scan_out
set_output_delay {*}$ring_outside -min 0 $ring_scan_out
