# rokycany-hkc build

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS ?= 8
PYTHON_EXE ?= python3
export PLATFORM_DIR THREADS

include tools/tools.mk

.PHONY: all ci synth floorplan place abstract checks bank-synth bank-floorplan bank-place bank-clock bank-groute bank-route bank-eco bank-final bank-views bank-equiv bank-abstract bank-picture bank-checks check-fails scan-check-fails bank-vt top-vt vt-check-fails FORCE
all: place

# Rewrite a stage's stamp only when the content of its inputs changes, so a
# stage reruns on new content and never on a new date alone.
define stamp
	@mkdir -p $(@D)
	@{ echo "$(PLATFORM_DIR)"; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; echo "$(@D): inputs changed"; fi
endef

# Run one flow stage of a block in the router and keep its log
define flow_stage
	@mkdir -p $(@D)
	BLOCK=$(1) $(PNR_RUN) flow/lib/$(2).tcl > $(@D)/log 2>&1 || { tail -20 $(@D)/log; exit 1; }
endef

# bank sources
BANK := build/hkc_bank
BANK_RTL ?= rtl/hkc_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/bank/*.sv))
BANK_SDC := constraints/hkc_bank/func.sdc
BANK_SETUP := flow/lib/common.tcl flow/hkc_bank/setup.tcl rtl/hkc_pkg.sv $(BANK_SDC)

# bank synthesis
$(BANK)/synth/inputs.sha: $(BANK_RTL) $(BANK_SDC) tools/synth.tcl FORCE
	$(stamp)

$(BANK)/synth/hkc_bank.v: $(BANK)/synth/inputs.sha
	SYNTH_TOP=hkc_bank SYNTH_RTL="$(BANK_RTL)" SYNTH_SDC=$(BANK_SDC) SYNTH_OUT=$@ \
	SYNTH_VT="LVT RVT SLVT" $(SYNTH_RUN) > $(@D)/log 2>&1 || { tail -20 $(@D)/log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack)' $(@D)/log

# bank floorplan, scan swap and power grid
$(BANK)/floorplan/inputs.sha: $(BANK)/synth/hkc_bank.v $(BANK_SETUP) flow/lib/floorplan.tcl flow/hkc_bank/floorplan.tcl FORCE
	$(stamp)

$(BANK)/floorplan/hkc_bank.odb: $(BANK)/floorplan/inputs.sha
	$(call flow_stage,hkc_bank,floorplan)

$(BANK)/scan/inputs.sha: $(BANK)/floorplan/hkc_bank.odb $(BANK_SETUP) flow/lib/scan_swap.tcl FORCE
	$(stamp)

$(BANK)/scan/hkc_bank.odb: $(BANK)/scan/inputs.sha
	$(call flow_stage,hkc_bank,scan_swap)

$(BANK)/grid/inputs.sha: $(BANK)/scan/hkc_bank.odb $(BANK_SETUP) flow/lib/grid.tcl FORCE
	$(stamp)

$(BANK)/grid/hkc_bank.odb: $(BANK)/grid/inputs.sha
	$(call flow_stage,hkc_bank,grid)

# bank placement, scan stitching and repair
$(BANK)/global/inputs.sha: $(BANK)/grid/hkc_bank.odb $(BANK_SETUP) flow/lib/global_place.tcl FORCE
	$(stamp)

$(BANK)/global/hkc_bank.odb: $(BANK)/global/inputs.sha
	$(call flow_stage,hkc_bank,global_place)

$(BANK)/stitch/inputs.sha: $(BANK)/global/hkc_bank.odb $(BANK_SETUP) flow/lib/scan_stitch.tcl FORCE
	$(stamp)

$(BANK)/stitch/hkc_bank.odb: $(BANK)/stitch/inputs.sha
	$(call flow_stage,hkc_bank,scan_stitch)

$(BANK)/place/inputs.sha: $(BANK)/stitch/hkc_bank.odb $(BANK_SETUP) flow/lib/detail_place.tcl FORCE
	$(stamp)

$(BANK)/place/hkc_bank.odb: $(BANK)/place/inputs.sha
	$(call flow_stage,hkc_bank,detail_place)
	BLOCK=hkc_bank STAGE=place $(PNR_FAILING_PATHS) > $(@D)/causes.log 2>&1 || true
	@cat $(@D)/report.txt

# bank clock tree, with setup and hold repair at SS and FF
$(BANK)/clock/inputs.sha: $(BANK)/place/hkc_bank.odb $(BANK_SETUP) flow/lib/clock.tcl flow/hkc_bank/clock.tcl $(PNR_OPTIONS) FORCE
	$(stamp)

$(BANK)/clock/hkc_bank.odb: $(BANK)/clock/inputs.sha
	$(call flow_stage,hkc_bank,clock)
	@head -5 $(@D)/report.txt

# bank global route, with repair on the routes
$(BANK)/groute/inputs.sha: $(BANK)/clock/hkc_bank.odb $(BANK_SETUP) flow/lib/global_route.tcl $(PNR_OPTIONS) FORCE
	$(stamp)

$(BANK)/groute/hkc_bank.odb: $(BANK)/groute/inputs.sha
	$(call flow_stage,hkc_bank,global_route)
	@head -5 $(@D)/report.txt

# bank detailed route
$(BANK)/route/inputs.sha: $(BANK)/groute/hkc_bank.odb $(BANK_SETUP) flow/lib/detail_route.tcl $(PNR_OPTIONS) FORCE
	$(stamp)

$(BANK)/route/hkc_bank.odb: $(BANK)/route/inputs.sha
	$(call flow_stage,hkc_bank,detail_route)
	@head -5 $(@D)/report.txt

# bank ECO on the routed block, for what the extracted wires still miss
$(BANK)/eco/inputs.sha: $(BANK)/route/hkc_bank.odb $(BANK_SETUP) flow/hkc_bank/clock.tcl flow/hkc_bank/eco.tcl $(PNR_OPTIONS) FORCE
	$(stamp)

$(BANK)/eco/hkc_bank.odb: $(BANK)/eco/inputs.sha
	@mkdir -p $(@D)
	BLOCK=hkc_bank $(PNR_RUN) flow/hkc_bank/eco.tcl > $(@D)/log 2>&1 || { tail -20 $(@D)/log; exit 1; }
	@head -5 $(@D)/report.txt

# bank final layout: fill, DEF and database, netlist and parasitics
$(BANK)/final/inputs.sha: $(BANK)/eco/hkc_bank.odb $(BANK_SETUP) flow/lib/final.tcl FORCE
	$(stamp)

$(BANK)/final/hkc_bank.odb: $(BANK)/final/inputs.sha
	@mkdir -p $(@D)
	BLOCK=hkc_bank FINAL_FROM=eco $(PNR_RUN) flow/lib/final.tcl > $(@D)/log 2>&1 || { tail -20 $(@D)/log; exit 1; }
	@head -5 $(@D)/report.txt

# bank GDS, streamed from the DEF with the library's cell layouts
# The stamp keeps the GDS, which the bank's sign-off run judges, from being streamed
# again for a new date alone.
$(BANK)/final/gds.sha: $(BANK)/final/hkc_bank.odb scripts/merge_gds.py FORCE
	$(stamp)

$(BANK)/final/hkc_bank.gds: $(BANK)/final/gds.sha
	$(PYTHON_EXE) scripts/merge_gds.py --platform $(PLATFORM_DIR) --lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
	  --allow-empty fakeram_ $(BANK)/final/hkc_bank.def $@ > $(BANK)/final/gds.log 2>&1 || { tail -5 $(BANK)/final/gds.log; exit 1; }
	@tail -1 $(BANK)/final/gds.log

# bank views for the top from the routed block, one corner a session
$(BANK)/views/inputs.sha: $(BANK)/final/hkc_bank.odb $(BANK_SETUP) flow/lib/abstract.tcl scripts/split_supply_pins.py FORCE
	$(stamp)

$(BANK)/views/hkc_bank.lef: $(BANK)/views/inputs.sha
	@for corner in slow typical fast; do \
	  echo "views: $$corner"; \
	  BLOCK=hkc_bank CORNER=$$corner VIEW_STAGE=final $(PNR_RUN) flow/lib/abstract.tcl > $(@D)/$$corner.log 2>&1 || { tail -20 $(@D)/$$corner.log; exit 1; }; \
	done
	$(PYTHON_EXE) scripts/split_supply_pins.py $@ $(BANK)/final/hkc_bank.def

# equivalence of the routed bank with its RTL, scan_en held low
$(BANK)/equiv/pass: $(BANK)/final/hkc_bank.odb $(BANK_RTL) $(BANK_EQUIV_JOB) $(EQUIV_LAYOUT) scripts/remove_port.py
	@rm -f $@
	$(EQUIV_LAYOUT) hkc_bank $(BANK_EQUIV_JOB) $(BANK)/final/hkc_bank.v $(BANK)/equiv $(BANK_RTL)
	@touch $@

# placed views for the top: abstract LEF and one Liberty file a corner
$(BANK)/abstract/inputs.sha: $(BANK)/place/hkc_bank.odb $(BANK_SETUP) flow/lib/abstract.tcl FORCE
	$(stamp)

$(BANK)/abstract/hkc_bank.lef: $(BANK)/abstract/inputs.sha
	@mkdir -p $(@D)
	BLOCK=hkc_bank CORNER=slow $(PNR_RUN) flow/lib/abstract.tcl > $(@D)/slow.log 2>&1 || { tail -20 $(@D)/slow.log; exit 1; }
	BLOCK=hkc_bank CORNER=fast $(PNR_RUN) flow/lib/abstract.tcl > $(@D)/fast.log 2>&1 || { tail -20 $(@D)/fast.log; exit 1; }

# picture of a stage of the bank, drawn by OpenROAD from the DEF
$(BANK)/%/hkc_bank.png: $(BANK)/%/hkc_bank.odb flow/lib/picture.tcl
	BLOCK=hkc_bank STAGE=$* QT_QPA_PLATFORM=offscreen openroad -exit flow/lib/picture.tcl > $(BANK)/$*/picture.log 2>&1

bank-synth: $(BANK)/synth/hkc_bank.v
bank-floorplan: $(BANK)/grid/hkc_bank.odb
bank-place: $(BANK)/place/hkc_bank.odb
bank-clock: $(BANK)/clock/hkc_bank.odb
bank-groute: $(BANK)/groute/hkc_bank.odb
bank-route: $(BANK)/route/hkc_bank.odb
bank-eco: $(BANK)/eco/hkc_bank.odb
bank-final: $(BANK)/final/hkc_bank.odb $(BANK)/final/hkc_bank.gds $(BANK)/final/hkc_bank.png
bank-views: $(BANK)/views/hkc_bank.lef
bank-equiv: $(BANK)/equiv/pass
bank-abstract: $(BANK)/abstract/hkc_bank.lef
bank-picture: $(BANK)/place/hkc_bank.png $(BANK)/final/hkc_bank.png

# the project's own checks of the placed bank
# The scan and floorplan checks read the final bank, since the ECO moves chain ends off synchronizer
# first stages.
bank-checks: bank-place $(BANK)/final/hkc_bank.odb
	python3 scripts/check_vt.py $(BANK)/place/hkc_bank.def
	python3 scripts/check_scan.py $(BANK)/final/hkc_bank.def
	python3 scripts/check_floorplan.py --setup flow/hkc_bank/setup.tcl $(BANK)/final/hkc_bank.def

# show that the floorplan check fails on a known bad layout
check-fails:
	@if python3 scripts/check_floorplan.py --setup flow/hkc_bank/setup.tcl tests/cases/bad_floorplan.def; then \
	  echo "check_floorplan passed a bad floorplan"; exit 1; \
	else echo "check_floorplan failed on the bad floorplan, as it must"; fi

# show that the scan check fails on each fault of a bad bank stitch
SCAN_FAULTS := "chain 0: ends on a synchronizer's first stage core_meta" "chain 1: flops of .* on a ring_clk chain" \
  "1 scan flops on no chain"
check-fails: scan-check-fails
scan-check-fails:
	@mkdir -p build/check_fails
	@if python3 scripts/check_scan.py --package tests/cases/bad_scan_pkg.sv tests/cases/bad_scan_bank.def \
	    > build/check_fails/scan.log; then \
	  echo "check_scan passed a bad stitch"; exit 1; fi
	@for fault in $(SCAN_FAULTS); do \
	  grep -q "^check_scan: FAIL, $$fault" build/check_fails/scan.log || { echo "check_scan missed: $$fault"; exit 1; }; \
	done
	@echo "check_scan failed on each fault of the bad stitch, as it must"

# what CI runs of the flow so far
ci:
	bash scripts/ci.sh

synth: bank-synth
floorplan: bank-floorplan
place: bank-place
abstract: bank-abstract
checks: bank-checks check-fails

# top level
-include flow/hkc_top/top.mk
-include model/model.mk

# small picture of the routed bank for the README
doc/images/hkc_bank_routed.png: $(BANK)/final/hkc_bank.odb flow/lib/picture.tcl
	BLOCK=hkc_bank STAGE=final PICTURE_RESOLUTION=0.45 PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	openroad -exit flow/lib/picture.tcl > $(BANK)/final/readme_picture.log 2>&1

readme-picture: doc/images/hkc_bank_routed.png

# routed checks, equivalence of the top, their fail cases and the whole sign-off
.PHONY: bank-routed-check top-routed-check top-equiv routed-check-fails equiv-fails signoff signoff-bank signoff-top

-include tb/gate.mk
-include tb/powerup.mk
-include flow/flat/flat.mk
-include flow/handoff/handoff.mk

# routed layout check of each level
$(BANK)/final/routed_check.txt: $(BANK)/final/hkc_bank.odb $(BANK_SETUP) constraints/hkc_bank/mbist.sdc constraints/hkc_bank/shift.sdc flow/lib/check_routed.tcl
	BLOCK=hkc_bank CHECK_DRC_REPORTS="$(BANK)/route/drc.rpt $(BANK)/eco/drc.rpt" $(PNR_RUN) flow/lib/check_routed.tcl \
	  > $(@D)/routed_check.log 2>&1 || { tail -20 $(@D)/routed_check.log; exit 1; }

$(TOP)/final/routed_check.txt: $(TOP)/final/hkc_top.odb $(TOP_SETUP) flow/lib/check_routed.tcl
	BLOCK=hkc_top CHECK_DRC_REPORTS="$(TOP)/route/drc.rpt $(TOP)/eco/drc.rpt $(TOP)/trim/drc.rpt $(TOP)/trim2/drc.rpt" $(PNR_RUN) flow/lib/check_routed.tcl \
	  > $(@D)/routed_check.log 2>&1 || { tail -20 $(@D)/routed_check.log; exit 1; }

bank-routed-check: $(BANK)/final/routed_check.txt
	python3 scripts/check_routed.py --level hkc_bank $<

top-routed-check: $(TOP)/final/routed_check.txt
	python3 scripts/check_routed.py --level hkc_top $<

# SLVT share of each final layout, over the limit only with its pending row
# The top is counted by its own cells and, with the eight banks, as the whole strip.
bank-vt: $(BANK)/final/hkc_bank.odb
	$(PYTHON_EXE) scripts/check_vt.py --key bank-vt $(BANK)/final/hkc_bank.def > $(BANK)/final/vt.txt \
	  || { cat $(BANK)/final/vt.txt; exit 1; }
	@cat $(BANK)/final/vt.txt

top-vt: $(TOP)/final/hkc_top.odb $(BANK)/final/hkc_bank.odb
	$(PYTHON_EXE) scripts/check_vt.py --key top-vt --add $(BANK)/final/hkc_bank.def:8 $(TOP)/final/hkc_top.def \
	  > $(TOP)/final/vt.txt || { cat $(TOP)/final/vt.txt; exit 1; }
	@cat $(TOP)/final/vt.txt

# show that the SLVT check fails over the limit, on an unknown flavour, on a file that is no DEF and on a
# pending row over a pass, and that the row carries a share over the limit
VT_FAILS := build/check_fails/vt
VT_PENDING := --pending tests/cases/bad_vt_pending
check-fails: vt-check-fails
vt-check-fails:
	@rm -rf $(VT_FAILS) && mkdir -p $(VT_FAILS)
	@if $(PYTHON_EXE) scripts/check_vt.py --key bank-vt $(VT_PENDING) tests/cases/bad_vt_bank.def > $(VT_FAILS)/bank.log \
	    || ! grep -q "^FAIL bad_vt_bank own standard cells .*SLVT 5 (50.0%), over 35%" $(VT_FAILS)/bank.log; then \
	  cat $(VT_FAILS)/bank.log; echo "check_vt passed a share of 50% without a pending row"; exit 1; \
	else echo "check_vt failed on a share of 50% without a pending row, as it must"; fi
	@if $(PYTHON_EXE) scripts/check_vt.py tests/cases/bad_vt_master.def > $(VT_FAILS)/master.log \
	    || ! grep -q "^FAIL bad_vt_master: DFFHQNx1_ASAP7_75t_SRAM (1 cells) has no known threshold" $(VT_FAILS)/master.log; then \
	  cat $(VT_FAILS)/master.log; echo "check_vt passed a cell of unknown flavour"; exit 1; \
	else echo "check_vt failed on a cell of unknown flavour, as it must"; fi
	@if $(PYTHON_EXE) scripts/check_vt.py tests/cases/bad_vt_pending > $(VT_FAILS)/garbled.log \
	    || ! grep -q "^FAIL input: .* is not a DEF" $(VT_FAILS)/garbled.log; then \
	  cat $(VT_FAILS)/garbled.log; echo "check_vt passed a file that is no DEF"; exit 1; \
	else echo "check_vt failed on a file that is no DEF, as it must"; fi
	@if ! $(PYTHON_EXE) scripts/check_vt.py --key top-vt $(VT_PENDING) --add tests/cases/bad_vt_bank.def:2 tests/cases/bad_vt_top.def \
	    > $(VT_FAILS)/top.log || ! grep -q "^PASS bad_vt_top own standard cells .*(20.0%)" $(VT_FAILS)/top.log \
	    || ! grep -q "^OPEN whole of bad_vt_top + 2 x bad_vt_bank: .*(40.0%), over 35%, pending as top-vt" $(VT_FAILS)/top.log; then \
	  cat $(VT_FAILS)/top.log; echo "check_vt did not carry the whole strip's share by its pending row"; exit 1; \
	else echo "check_vt left the whole strip's share of 40% open under its pending row, as it must"; fi
	@if $(PYTHON_EXE) scripts/check_vt.py --key top-vt $(VT_PENDING) tests/cases/bad_vt_top.def > $(VT_FAILS)/stale.log \
	    || ! grep -q "^FAIL pending row top-vt stands over a pass" $(VT_FAILS)/stale.log; then \
	  cat $(VT_FAILS)/stale.log; echo "check_vt passed a pending row over a share within the limit"; exit 1; \
	else echo "check_vt failed on a pending row over a pass, as it must"; fi

# equivalence of the final top with its RTL, scan_en held low
$(TOP)/equiv/pass: $(TOP)/final/hkc_top.odb $(TOP_RTL) $(TOP_BANK_LIB) $(TOP_EQUIV_JOB) $(EQUIV_LAYOUT) scripts/remove_port.py
	@rm -f $@
	$(TOP_EQUIV_BOXES) $(EQUIV_LAYOUT) hkc_top $(TOP_EQUIV_JOB) $(TOP)/final/hkc_top.v $(TOP)/equiv $(TOP_RTL)
	@touch $@

top-equiv: $(TOP)/equiv/pass

# show that the routed check fails on a known bad layout, once for each kind of fault
ROUTED_FAILS := build/check_fails/routed
ROUTED_FAULTS := "sdc_error func" "unmatched func" "unconstrained func" placement macro supply_pin supply_wire \
  unrouted "drc tests/cases/bad_routed_drc.rpt" "drc fresh" "routed:hkc_bank:setup/func/SS"

check-fails: routed-check-fails equiv-fails
routed-check-fails:
	@mkdir -p $(ROUTED_FAILS)
	BLOCK=hkc_bank CHECK_LAYOUT=tests/cases/bad_routed.def CHECK_MODES=func=tests/cases/bad_routed.sdc \
	  CHECK_STAGE_REPORT=tests/cases/bad_routed_report.txt CHECK_DRC_REPORTS=tests/cases/bad_routed_drc.rpt \
	  CHECK_OUT=$(ROUTED_FAILS)/routed_check.txt $(PNR_RUN) flow/lib/check_routed.tcl \
	  > $(ROUTED_FAILS)/routed_check.log 2>&1 || { tail -20 $(ROUTED_FAILS)/routed_check.log; exit 1; }
	@if python3 scripts/check_routed.py --level hkc_bank --pending tests/cases/bad_routed_pending \
	    $(ROUTED_FAILS)/routed_check.txt > $(ROUTED_FAILS)/judged.log; then \
	  echo "check_routed passed a bad layout"; exit 1; fi
	@for fault in $(ROUTED_FAULTS); do \
	  grep -q "^FAIL $$fault" $(ROUTED_FAILS)/judged.log || { echo "check_routed missed: $$fault"; exit 1; }; \
	done
	@grep -q "^OPEN routed:hkc_bank:hold/func/FF" $(ROUTED_FAILS)/judged.log || { echo "check_routed missed the pending row"; exit 1; }
	@echo "check_routed failed on each fault of the bad layout, as it must"
	@if python3 scripts/check_routed.py --level hkc_bank tests/cases/bad_routed_check.txt > $(ROUTED_FAILS)/garbled.log; then \
	  echo "check_routed passed a report it could not read"; exit 1; fi
	@grep -q "^FAIL report: line" $(ROUTED_FAILS)/garbled.log && grep -q "^FAIL report: no end line" $(ROUTED_FAILS)/garbled.log \
	  && grep -q "^FAIL unrouted: missing" $(ROUTED_FAILS)/garbled.log || { echo "check_routed missed a fault of the garbled report"; exit 1; }
	@echo "check_routed failed on a garbled report, as it must"

# show that equivalence fails once a box input of the final netlist is tied low
$(TOP)/equiv_fails/hkc_top.v: $(TOP)/final/hkc_top.odb
	@mkdir -p $(@D)
	sed -E "0,/^( *hkc_bank u_bank_0 \(\.[a-z_0-9]+)\([^)]*\)/s//\1(1'b0)/" $(TOP)/final/hkc_top.v > $@.new
	@if cmp -s $(TOP)/final/hkc_top.v $@.new; then echo "no bank input to tie in $(TOP)/final/hkc_top.v"; exit 1; fi
	@mv $@.new $@

equiv-fails: $(TOP)/equiv_fails/hkc_top.v
	@status=0; $(TOP_EQUIV_BOXES) $(EQUIV_LAYOUT) hkc_top $(TOP_EQUIV_JOB) $< $(TOP)/equiv_fails/run $(TOP_RTL) \
	  > $(TOP)/equiv_fails/log 2>&1 || status=$$?; \
	if [ $$status -eq 1 ]; then echo "equivalence failed on the top with a bank input tied low, as it must"; \
	else tail -5 $(TOP)/equiv_fails/log; echo "equivalence of the changed top ended with $$status, not 1"; exit 1; fi

# whole sign-off, every level from the sources to GDS, stopping at the first step that fails
SIGNOFF_STEPS := bank-final bank-views top-final signoff-bank signoff-top bank-routed-check top-routed-check \
  bank-vt top-vt bank-equiv top-equiv gate-scan-top four-state-reset powerup flat-timing budget-check

signoff:
	@for step in $(SIGNOFF_STEPS); do \
	  echo "signoff: $$step"; \
	  $(MAKE) --no-print-directory $$step || { echo "signoff: stopped, $$step failed"; exit 1; }; \
	done
	@echo "signoff: all $(words $(SIGNOFF_STEPS)) steps passed"

# options for both sign-off runs, such as SIGNOFF_ARGS="-j 8 --record"
SIGNOFF_ARGS ?=

signoff-bank:
	signoff run signoff/hkc_bank.toml $(SIGNOFF_ARGS)

signoff-top:
	signoff run signoff/hkc_top.toml $(SIGNOFF_ARGS)
