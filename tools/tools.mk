# Team tools and their command lines

SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

# synthesis reads its settings from the environment (tools/synth.tcl)
SYNTH_RUN = $(SYNTH_TOOL) tools/synth.tcl

# the router runs one flow script a session
PNR_RUN = $(PNR_TOOL) -exit

# options of the router's own, which the flow adds to OpenROAD's commands
PNR_OPTIONS := tools/pnr_options.tcl
export PNR_OPTIONS

# spine layer assignment and repair settings of the top, sourced by its flow scripts
PNR_LAYER_HOOK := tools/spine_layers.tcl
PNR_REPAIR_HOOK := tools/top_repair.tcl

# placed-path causes for the timing report
PNR_FAILING_PATHS = $(PNR_TOOL) -exit tools/failing_paths.tcl

SIM_RUN = $(SIM_TOOL) sim
EQUIV_RUN = $(EQUIV_TOOL) --config

# routed netlist against the RTL: TOP JOB NETLIST OUT_DIR RTL_FILES
EQUIV_LAYOUT = tools/equiv.sh
BANK_EQUIV_JOB := tools/hkc_bank_equiv.yaml

# both benches in the four-state simulator
FOUR_STATE_SIM = $(SIM_TOOL) sim --timescale 1ns/1ps
.PHONY: bench-four-state
bench-four-state:
	FOUR_STATE_SIM="$(FOUR_STATE_SIM)" tb/run.sh bank -s four-state
	FOUR_STATE_SIM="$(FOUR_STATE_SIM)" tb/run.sh top -s four-state

# the top bench from a random start state of every flop in the block, {seed} standing for the state's seed
POWERUP_SIM = $(SIM_TOOL) sim --timescale 1ns/1ps --threads 1 --build-threads 1 --two-state-module hkc_top \
  --two-state=random:{seed}

# gate-level and reset benches in the four-state simulator, at most four threads, netlists without timing
GATE_SIM = $(SIM_TOOL) sim --threads 4 --timescale 1ns/1ps -nospecify
RESET_SIM = $(SIM_TOOL) sim --threads 4 --timescale 1ns/1ps

# final top netlist against the RTL, with the banks as boxes under the floorplan's names
# The banks' scan pins are compared, since the layout joins them as the RTL does, and both scan output
# buses are left out.
TOP_EQUIV_JOB := tools/hkc_top_equiv.yaml
TOP_EQUIV_BOXES = EQUIV_BOXES=hkc_bank EQUIV_BOX_LIBS=$(TOP_BANK_LIB) EQUIV_BOX_NAMES='g_bank[N].u_bank=u_bank_N' \
  EQUIV_SCAN_OUTPUTS='scan_out scan_out_top'
