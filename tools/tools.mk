# Team tools and their command lines

SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

# synthesis reads its settings from the environment (tools/synth.tcl)
SYNTH_RUN = $(SYNTH_TOOL) tools/synth.tcl

# the router runs one flow script a session
PNR_RUN = $(PNR_TOOL) -exit

# placed-path causes for the timing report
PNR_FAILING_PATHS = $(PNR_TOOL) -exit tools/failing_paths.tcl

SIM_RUN = $(SIM_TOOL) sim
EQUIV_RUN = $(EQUIV_TOOL) --config
