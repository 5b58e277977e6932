# Flat timing of the top over the banks' own netlists, included by the root Makefile

FLAT := build/flat
FLAT_MODES ?= func mbist shift
FLAT_CORNERS ?= ss ff
FLAT_PATH_COUNT ?= 10
FLAT_THREADS ?= 4
FLAT_TIMEOUT ?= 900
FLAT_UNANNOTATED_LIMIT ?= 0

# Take the routed top where it exists, or else write out a saved stage of the
# top (FLAT_TOP_STAGE) with wires estimated from its placement.
FLAT_TOP_STAGE ?= place
FLAT_TOP_DB ?= build/hkc_top/$(FLAT_TOP_STAGE)/hkc_top.odb
ifneq ($(wildcard build/hkc_top/final/hkc_top.spef),)
FLAT_TOP_NETLIST ?= build/hkc_top/final/hkc_top.v
FLAT_TOP_SPEF ?= build/hkc_top/final/hkc_top.spef
else
FLAT_TOP_NETLIST ?= $(FLAT)/top/hkc_top.v
FLAT_TOP_SPEF ?= $(FLAT)/top/hkc_top.spef
endif
FLAT_BANK_VIEWS ?= build/hkc_bank/views
FLAT_BANK_NETLIST ?= build/hkc_bank/final/hkc_bank.v
FLAT_BANK_SPEF ?= build/hkc_bank/final/hkc_bank.spef
FLAT_BUDGETS ?= signoff/hkc_bank.toml

# Layouts of the bank and the top are compared by date in the recipes and
# never listed as prerequisites, so that no target here starts one of their
# stages.
FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT)/$(mode)_$(corner)/session.tsv))
FLAT_OWN := $(filter $(FLAT)/%,$(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF))
FLAT_INPUTS = $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_BANK_NETLIST) $(FLAT_BANK_SPEF) \
  flow/flat/flat_timing.tcl flow/flat/budgets.tcl flow/lib/common.tcl flow/hkc_top/setup.tcl rtl/hkc_pkg.sv \
  $(wildcard constraints/hkc_top/*.sdc) $(wildcard constraints/hkc_bank/*.sdc)

.PHONY: flat-timing flat-timing-fails budget-check budget-check-fails budget-windows

# top netlist and estimated wires from a saved stage of the top
$(FLAT)/top/hkc_top.v: flow/flat/top_netlist.tcl FORCE
	@test -f $(FLAT_TOP_DB) || { echo "flat: $(FLAT_TOP_DB) is missing"; exit 1; }
	@if [ -f $@ ] && [ $@ -nt $(FLAT_TOP_DB) ] && [ $@ -nt flow/flat/top_netlist.tcl ]; then \
	  echo "flat: top netlist up to date"; \
	else \
	  mkdir -p $(@D); echo "flat: writing the top netlist of $(FLAT_TOP_DB)"; \
	  BLOCK=hkc_top TOP_BANK_VIEWS=$(FLAT_BANK_VIEWS) FLAT_TOP_DB=$(FLAT_TOP_DB) FLAT_TOP_OUT=$(@D) THREADS=$(FLAT_THREADS) \
	    $(PNR_RUN) flow/flat/top_netlist.tcl > $(@D)/log 2>&1 || { tail -20 $(@D)/log; exit 1; }; \
	fi

$(FLAT)/top/hkc_top.spef: $(FLAT)/top/hkc_top.v ;

# Run one session into OUT/NAME, such as build/flat/func_ss: OUT NAME BANK_SPEF
# A failed session leaves no session.tsv, which the summary then reports.
define flat_session
rm -rf $(1)/$(2) && mkdir -p $(1)/$(2) && echo "flat $(2): running" && \
{ BLOCK=hkc_top FLAT_MODE=$(word 1,$(subst _, ,$(2))) FLAT_CORNER=$(if $(filter ff,$(word 2,$(subst _, ,$(2)))),FF,SS) \
  FLAT_OUT=$(1) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
  FLAT_BANK_NETLIST=$(FLAT_BANK_NETLIST) FLAT_BANK_SPEF=$(3) FLAT_PATH_COUNT=$(FLAT_PATH_COUNT) \
  THREADS=$(FLAT_THREADS) timeout $(FLAT_TIMEOUT) $(PNR_RUN) flow/flat/flat_timing.tcl > $(1)/$(2)/log 2>&1 \
  || { echo "flat $(2): session failed"; tail -5 $(1)/$(2)/log; }; } && \
{ grep -h '^flat .*: \(setup WNS\|done\)' $(1)/$(2)/log || true; }
endef

# one mode and corner a session, run again when an input is newer than its result
$(FLAT)/%/session.tsv: $(FLAT_OWN) FORCE
	@for input in $(FLAT_INPUTS); do test -f $$input || { echo "flat: $$input is missing"; exit 1; }; done
	@if [ -f $@ ] && [ -z "$$(find $(FLAT_INPUTS) -newer $@)" ]; then echo "flat $*: up to date"; \
	else $(call flat_session,$(FLAT),$*,$(FLAT_BANK_SPEF)); fi

flat-timing: $(FLAT_SESSIONS)
	$(PYTHON_EXE) scripts/flat_summary.py --dir $(FLAT) --modes "$(FLAT_MODES)" --corners "$(FLAT_CORNERS)" \
	  --unannotated-limit $(FLAT_UNANNOTATED_LIMIT)

budget-check: $(FLAT_SESSIONS)
	$(PYTHON_EXE) scripts/check_budgets.py --dir $(FLAT) --modes "$(FLAT_MODES)" --corners "$(FLAT_CORNERS)" \
	  --budgets $(FLAT_BUDGETS)

# the window that each bus leaves for one set of bank budgets, from the final
# bank's own slack at its ports (one mode and corner a session) and the flat use
FLAT_WINDOWS := $(FLAT)/windows
FLAT_WINDOW_SESSIONS := $(foreach mode,func shift,$(foreach corner,SS FF,$(FLAT_WINDOWS)/$(mode)_$(corner).tsv))

$(FLAT_WINDOWS)/%.tsv: FORCE
	@test -f build/hkc_bank/final/hkc_bank.odb || { echo "windows: the final bank is missing"; exit 1; }
	@if [ -f $@ ] && [ -z "$$(find build/hkc_bank/final/hkc_bank.odb build/hkc_bank/final/hkc_bank.spef \
	    constraints/hkc_bank flow/flat/bank_ports.tcl -newer $@)" ]; then echo "windows $*: up to date"; \
	else mkdir -p $(@D) && echo "windows $*: running" && \
	  BLOCK=hkc_bank PORT_MODE=$(word 1,$(subst _, ,$*)) PORT_CORNER=$(word 2,$(subst _, ,$*)) PORT_OUT=$@.new \
	    THREADS=$(FLAT_THREADS) $(PNR_RUN) flow/flat/bank_ports.tcl > $(@D)/$*.log 2>&1 \
	    || { tail -5 $(@D)/$*.log; exit 1; }; mv $@.new $@; fi

budget-windows: $(FLAT_SESSIONS) $(FLAT_WINDOW_SESSIONS)
	$(PYTHON_EXE) scripts/budget_windows.py --flat $(FLAT) --bank $(FLAT_WINDOWS) --budgets $(FLAT_BUDGETS) \
	  --out $(FLAT)/windows.txt

# show that the summary fails on banks with all but 100 nets cut from their
# parasitics, and on a session that never ran
FLAT_BAD := $(FLAT)/fails
flat-timing-fails: $(FLAT_OWN)
	@rm -rf $(FLAT_BAD)/func_ss $(FLAT_BAD)/shift_ss
	@mkdir -p $(FLAT_BAD)
	@awk '/^\*D_NET/ {count++} count <= 100' $(FLAT_BANK_SPEF) > $(FLAT_BAD)/hkc_bank_cut.spef
	@$(call flat_session,$(FLAT_BAD),func_ss,$(FLAT_BAD)/hkc_bank_cut.spef)
	@status=0; $(PYTHON_EXE) scripts/flat_summary.py --dir $(FLAT_BAD) --modes func --corners ss \
	  --unannotated-limit $(FLAT_UNANNOTATED_LIMIT) > $(FLAT_BAD)/unannotated.out 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] && grep -q 'unannotated nets with loads' $(FLAT_BAD)/unannotated.out; then \
	  echo "flat_summary failed on banks with cut parasitics, as it must"; \
	else cat $(FLAT_BAD)/unannotated.out; echo "flat_summary passed banks with cut parasitics (exit $$status)"; exit 1; fi
	@status=0; $(PYTHON_EXE) scripts/flat_summary.py --dir $(FLAT_BAD) --modes "func shift" --corners ss \
	  --unannotated-limit $(FLAT_UNANNOTATED_LIMIT) > $(FLAT_BAD)/missing.out 2>&1 || status=$$?; \
	if [ $$status -eq 2 ] && grep -q 'shift_ss.*did not finish' $(FLAT_BAD)/missing.out; then \
	  echo "flat_summary failed on a session that never ran, as it must"; \
	else cat $(FLAT_BAD)/missing.out; echo "flat_summary passed a missing session (exit $$status)"; exit 1; fi

# show that the budget check fails when the spine budget is cut to 50 ps
budget-check-fails: $(FLAT_SESSIONS)
	@mkdir -p $(FLAT_BAD)
	@sed 's/0\.55\]/0.05]/' $(FLAT_BUDGETS) > $(FLAT_BAD)/tight_budgets.toml
	@status=0; $(PYTHON_EXE) scripts/check_budgets.py --dir $(FLAT) --modes "$(FLAT_MODES)" --corners "$(FLAT_CORNERS)" \
	  --budgets $(FLAT_BAD)/tight_budgets.toml --out $(FLAT_BAD)/tight_budgets > $(FLAT_BAD)/tight_budgets.out 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] && grep -q 'of 50)' $(FLAT_BAD)/tight_budgets.out; then \
	  echo "check_budgets failed on 50 ps spine budgets, as it must"; \
	else cat $(FLAT_BAD)/tight_budgets.out; echo "check_budgets passed 50 ps spine budgets (exit $$status)"; exit 1; fi
