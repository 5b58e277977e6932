# Bad constraints for the routed check

set_units -time ps -capacitance fF
create_clock -name core_clk -period 833 [get_ports clk]
set_input_delay -clock core_clk 100 [get_ports in]

# the output has no delay, and these exceptions name cells that are not there
set_false_path -to [get_pins u_missing/D]
set_multicycle_path 2 -from [get_cells u_gone]

# a command that does not exist stops the file
set_load_typo 5 [get_ports out]
