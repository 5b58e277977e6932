# Gate-level scan and four-state reset benches

GATE_SIM_DIR := build/gate_sim
CELL_MODELS = $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v))
GATE_MODELS := tb/models/fakeram_256x128.sv tb/models/ICGx1_ASAP7_75t_R.sv
GATE_BANK_NETLIST ?= build/hkc_bank/final/hkc_bank.v
GATE_TOP_NETLIST ?= build/hkc_top/final/hkc_top.v
GATE_TOP_PLACED ?= build/hkc_top/place/hkc_top.odb

# scan faults: a swap between two core chains, a cut ring chain
comma := ,
GATE_SCAN_SWAP := 3,40
GATE_SCAN_CUT := 127

# register without reset in the broken RTL
RESET_BROKEN_FILE := rtl/top/hkc_ack_merge.sv
RESET_BROKEN_REGISTER := lease_ack_valid

.PHONY: gate-scan-bank gate-scan-top gate-scan-fails four-state-reset four-state-reset-fails

gate-scan-bank:
	GATE_SIM="$(GATE_SIM)" CELL_MODELS="$(CELL_MODELS)" tb/gate_scan.sh bank $(GATE_SIM_DIR)/scan_bank $(GATE_BANK_NETLIST)

# Until the routed top exists, the router writes the netlist of the placed one.
gate-scan-top:
	@mkdir -p $(GATE_SIM_DIR)
	@netlist=$(GATE_TOP_NETLIST); \
	if [ ! -f $$netlist ]; then \
	  netlist=$(GATE_SIM_DIR)/hkc_top_place.v; \
	  echo "gate-scan-top: no $(GATE_TOP_NETLIST), writing $$netlist from $(GATE_TOP_PLACED)"; \
	  NETLIST_DB=$(GATE_TOP_PLACED) NETLIST_OUT=$$netlist $(PNR_RUN) scripts/write_netlist.tcl \
	    > $(GATE_SIM_DIR)/write_netlist.log 2>&1 || { tail -5 $(GATE_SIM_DIR)/write_netlist.log; exit 1; }; \
	fi; \
	GATE_SIM="$(GATE_SIM)" CELL_MODELS="$(CELL_MODELS)" tb/gate_scan.sh top $(GATE_SIM_DIR)/scan_top $$netlist $(GATE_BANK_NETLIST)

# Check a faulty bank netlist (fault name, mutation options, chains that must fail)
define scan_fault
	$(PYTHON_EXE) scripts/scan_mutate.py --top hkc_bank --models $(CELL_MODELS) $(GATE_MODELS) $(2) \
	  -- $(GATE_SIM_DIR)/fails/hkc_bank.v $(GATE_SIM_DIR)/fails/hkc_bank_$(1).v
	@if GATE_SIM="$(GATE_SIM)" CELL_MODELS="$(CELL_MODELS)" tb/gate_scan.sh bank $(GATE_SIM_DIR)/fails/$(1) \
	  $(GATE_SIM_DIR)/fails/hkc_bank_$(1).v; then \
	  echo "gate-scan-fails: the check passed the netlist with a $(1) fault"; exit 1; \
	fi
	@for chain in $(3); do \
	  grep -qE "^ *$$chain +.*FAIL" $(GATE_SIM_DIR)/fails/$(1)/report.txt \
	    || { echo "gate-scan-fails: chain $$chain is not reported failing"; exit 1; }; \
	done
	@echo "gate-scan-fails: the check failed on the $(1) fault in chains $(3), as it must"
endef

gate-scan-fails:
	@mkdir -p $(GATE_SIM_DIR)/fails
	$(PYTHON_EXE) scripts/sim_netlist.py --models $(CELL_MODELS) -- $(GATE_BANK_NETLIST) $(GATE_SIM_DIR)/fails/hkc_bank.v
	$(call scan_fault,swap,--swap $(GATE_SCAN_SWAP),$(subst $(comma), ,$(GATE_SCAN_SWAP)))
	$(call scan_fault,cut,--cut $(GATE_SCAN_CUT),$(GATE_SCAN_CUT))

# Check both RTL levels and the routed bank
four-state-reset:
	RESET_SIM="$(RESET_SIM)" tb/reset_x.sh top $(GATE_SIM_DIR)/reset_top $(TOP_RTL) $(GATE_MODELS)
	RESET_SIM="$(RESET_SIM)" tb/reset_x.sh bank $(GATE_SIM_DIR)/reset_bank $(BANK_RTL) $(GATE_MODELS)
	@mkdir -p $(GATE_SIM_DIR)/reset_netlist
	$(PYTHON_EXE) scripts/sim_netlist.py --models $(CELL_MODELS) -- $(GATE_BANK_NETLIST) $(GATE_SIM_DIR)/reset_netlist/hkc_bank.v
	RESET_SIM="$(GATE_SIM)" CELL_MODELS="$(CELL_MODELS)" tb/reset_x.sh bank $(GATE_SIM_DIR)/reset_netlist \
	  rtl/hkc_pkg.sv $(GATE_MODELS) $(GATE_SIM_DIR)/reset_netlist/hkc_bank.v

four-state-reset-fails:
	$(PYTHON_EXE) scripts/drop_reset.py --file $(RESET_BROKEN_FILE) --register $(RESET_BROKEN_REGISTER) \
	  --out $(GATE_SIM_DIR)/broken_rtl -- $(TOP_RTL)
	@if RESET_SIM="$(RESET_SIM)" tb/reset_x.sh top $(GATE_SIM_DIR)/reset_fails \
	  $(addprefix $(GATE_SIM_DIR)/broken_rtl/,$(TOP_RTL)) $(GATE_MODELS); then \
	  echo "four-state-reset-fails: the check passed the RTL without the reset of $(RESET_BROKEN_REGISTER)"; exit 1; \
	fi
	@cat $(GATE_SIM_DIR)/reset_fails/ready_*.log | grep -qE "^reset_x: $(RESET_BROKEN_REGISTER) +.*FAIL" \
	  || { echo "four-state-reset-fails: $(RESET_BROKEN_REGISTER) is not reported unknown"; exit 1; }
	@echo "four-state-reset-fails: the check failed on $(RESET_BROKEN_REGISTER) without its reset, as it must"
