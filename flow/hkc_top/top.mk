# hkc_top flow, included by the root Makefile

TOP := build/hkc_top
TOP_RTL ?= rtl/hkc_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/bank/*.sv)) $(sort $(wildcard rtl/top/*.sv))
TOP_SDC := constraints/hkc_top/func.sdc
# The bank's views come from its routed layout, one corner a session (make bank-views).
TOP_BANK_VIEWS ?= $(BANK)/views
TOP_BANK_LEF := $(TOP_BANK_VIEWS)/hkc_bank.lef
TOP_BANK_LIB := $(TOP_BANK_VIEWS)/hkc_bank_slow.lib
TOP_SETUP := flow/lib/common.tcl flow/hkc_top/setup.tcl rtl/hkc_pkg.sv $(TOP_SDC) constraints/hkc_top/mbist.sdc constraints/hkc_top/shift.sdc
export TOP_BANK_VIEWS

.PHONY: top-bank-views top-synth top-floorplan top-place top-clock top-groute top-route top-eco top-trim top-balance top-final top-picture strip-picture top-ir-maps top-clean top-checks top-check-fails skew-check-fails

# Run one top stage of the flow's own scripts in the router and keep its log
# The thread count is pinned, because the router's results follow it.
TOP_THREADS := 8
define top_stage
	@mkdir -p $(@D)
	$(2) BLOCK=hkc_top THREADS=$(TOP_THREADS) TOP_LAYER_HOOK=$(PNR_LAYER_HOOK) TOP_REPAIR_HOOK=$(PNR_REPAIR_HOOK) $(PNR_RUN) $(1) > $(@D)/log 2>&1 || { tail -20 $(@D)/log; exit 1; }
endef

# the bank's routed views, each corner written in a session of its own
$(TOP_BANK_VIEWS)/hkc_bank_slow.lib $(TOP_BANK_VIEWS)/hkc_bank_fast.lib: $(TOP_BANK_LEF) ;

top-bank-views: $(TOP_BANK_LEF)

# the bank's chain segments, which the top's stitch fills up to 800 flops
$(BANK)/stitch/report.txt: $(BANK)/stitch/hkc_bank.odb ;

# top synthesis, with the bank as a black box of its slow view
$(TOP)/synth/inputs.sha: $(TOP_RTL) $(TOP_SDC) $(TOP_BANK_LIB) tools/synth.tcl FORCE
	$(stamp)

$(TOP)/synth/hkc_top.v: $(TOP)/synth/inputs.sha
	SYNTH_TOP=hkc_top SYNTH_RTL="$(TOP_RTL)" SYNTH_SDC=$(TOP_SDC) SYNTH_OUT=$@ \
	SYNTH_VT="LVT RVT SLVT" SYNTH_BLACKBOXES=hkc_bank SYNTH_MACRO_LIBS=$(TOP_BANK_LIB) \
	$(SYNTH_RUN) > $(@D)/log 2>&1 || { tail -20 $(@D)/log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack)' $(@D)/log

# top floorplan, scan swap and power grid
$(TOP)/floorplan/inputs.sha: $(TOP)/synth/hkc_top.v $(TOP_BANK_LEF) $(TOP_SETUP) flow/lib/floorplan.tcl flow/hkc_top/floorplan.tcl FORCE
	$(stamp)

$(TOP)/floorplan/hkc_top.odb: $(TOP)/floorplan/inputs.sha
	$(call flow_stage,hkc_top,floorplan)

$(TOP)/scan/inputs.sha: $(TOP)/floorplan/hkc_top.odb $(TOP_SETUP) flow/lib/scan_swap.tcl FORCE
	$(stamp)

$(TOP)/scan/hkc_top.odb: $(TOP)/scan/inputs.sha
	$(call flow_stage,hkc_top,scan_swap)

$(TOP)/grid/inputs.sha: $(TOP)/scan/hkc_top.odb $(TOP_SETUP) flow/hkc_top/pdn.tcl FORCE
	$(stamp)

$(TOP)/grid/hkc_top.odb: $(TOP)/grid/inputs.sha
	$(call top_stage,flow/hkc_top/pdn.tcl)

# top placement, scan stitching through the banks and repair
$(TOP)/place/inputs.sha: $(TOP)/grid/hkc_top.odb $(BANK)/stitch/report.txt $(TOP_SETUP) flow/hkc_top/place.tcl flow/hkc_top/stage.tcl flow/hkc_top/stitch.tcl flow/hkc_top/spine.tcl $(PNR_LAYER_HOOK) $(PNR_REPAIR_HOOK) FORCE
	$(stamp)

$(TOP)/place/hkc_top.odb: $(TOP)/place/inputs.sha
	$(call top_stage,flow/hkc_top/place.tcl)
	BLOCK=hkc_top STAGE=place $(PNR_FAILING_PATHS) > $(@D)/causes.log 2>&1 || true

top-synth: $(TOP)/synth/hkc_top.v
top-floorplan: $(TOP)/grid/hkc_top.odb
top-place: $(TOP)/place/hkc_top.odb

# the project's own checks of the placed top, with the final bank's chain segments and a table of the chains
# The final bank is read, since its ECO moves chain ends off synchronizer first stages.
top-checks: top-place $(BANK)/final/hkc_bank.odb
	python3 scripts/check_top.py --setup flow/hkc_top/setup.tcl --bank-def $(BANK)/final/hkc_bank.def \
	  --table $(TOP)/place/chains.txt $(TOP)/place/hkc_top.def

# show that the top check fails on a known bad strip, and on each scan fault of a bad stitch
TOP_SCAN_FAULTS := "chain 0: 1 top flops between the banks" "top chain 0: 1 flops outside the south band" \
  "top chain 0: 2 steps between its band" "top chain 1: scan_out_top\[1\] .* is not on the east edge" \
  "top chain 1: 1 steps back west" "top chain 2: ends on a synchronizer's first stage ring_meta" \
  "top scan flops on no top chain"
check-fails: top-check-fails
top-check-fails:
	@if python3 scripts/check_top.py --setup flow/hkc_top/setup.tcl --bank-def tests/cases/bad_top_bank.def tests/cases/bad_top.def; then \
	  echo "check_top passed a bad strip"; exit 1; \
	else echo "check_top failed on the bad strip, as it must"; fi
	@mkdir -p build/check_fails
	@if python3 scripts/check_top.py --setup flow/hkc_top/setup.tcl --package tests/cases/bad_scan_pkg.sv --south-chains 1,0 \
	    --show 50 --bank-def tests/cases/bad_top_scan_bank.def tests/cases/bad_top_scan.def > build/check_fails/top_scan.log; then \
	  echo "check_top passed a bad stitch"; exit 1; fi
	@for fault in $(TOP_SCAN_FAULTS); do \
	  grep -q "^check_top: FAIL, .*$$fault" build/check_fails/top_scan.log || { echo "check_top missed: $$fault"; exit 1; }; \
	done
	@echo "check_top failed on each fault of the bad stitch, as it must"

# top clock tree
$(TOP)/clock/inputs.sha: $(TOP)/place/hkc_top.odb $(TOP_SETUP) flow/hkc_top/clock.tcl flow/hkc_top/stage.tcl $(PNR_OPTIONS) $(PNR_REPAIR_HOOK) FORCE
	$(stamp)

$(TOP)/clock/hkc_top.odb: $(TOP)/clock/inputs.sha
	$(call top_stage,flow/hkc_top/clock.tcl)

# skew of the clock stage between the centre and the banks' registers, a miss carried only by its pending row
# The report is kept only when the check passes, so that a miss is judged again by the next make.
$(TOP)/clock/skew.txt: $(TOP)/clock/hkc_top.odb $(TOP_BANK_LIB) flow/hkc_top/clock_skew.py signoff/pending
	@rm -f $@
	$(PYTHON_EXE) flow/hkc_top/clock_skew.py $(@D)/sinks.tsv $(TOP_BANK_LIB) > $@.new || { cat $@.new; exit 1; }
	@cat $@.new && mv $@.new $@

top-clock: $(TOP)/clock/hkc_top.odb $(TOP)/clock/skew.txt

# show that the skew check fails on a miss without its pending row, stays open with it, and fails on a row
# that stands over a pass
SKEW_FAILS := build/check_fails/skew
SKEW_CASE := tests/cases/bad_skew_sinks.tsv tests/cases/bad_skew_bank.lib
check-fails: skew-check-fails
skew-check-fails:
	@rm -rf $(SKEW_FAILS) && mkdir -p $(SKEW_FAILS)
	@if $(PYTHON_EXE) flow/hkc_top/clock_skew.py --pending /dev/null $(SKEW_CASE) > $(SKEW_FAILS)/unlisted.log \
	    || ! grep -q "^FAIL skew core_clk: 145.0 ps, limit 120" $(SKEW_FAILS)/unlisted.log; then \
	  cat $(SKEW_FAILS)/unlisted.log; echo "clock_skew passed a skew of 145.0 ps without a pending row"; exit 1; \
	else echo "clock_skew failed on a skew of 145.0 ps without a pending row, as it must"; fi
	@if ! $(PYTHON_EXE) flow/hkc_top/clock_skew.py --pending tests/cases/bad_skew_pending $(SKEW_CASE) > $(SKEW_FAILS)/listed.log \
	    || ! grep -q "^OPEN skew core_clk: 145.0 ps, limit 120, pending as top-clock-skew" $(SKEW_FAILS)/listed.log; then \
	  cat $(SKEW_FAILS)/listed.log; echo "clock_skew did not carry the skew by its pending row"; exit 1; \
	else echo "clock_skew left the skew open under its pending row, as it must"; fi
	@if $(PYTHON_EXE) flow/hkc_top/clock_skew.py --pending tests/cases/bad_skew_pending --limit 200 $(SKEW_CASE) > $(SKEW_FAILS)/stale.log \
	    || ! grep -q "^FAIL pending row top-clock-skew stands over a pass" $(SKEW_FAILS)/stale.log; then \
	  cat $(SKEW_FAILS)/stale.log; echo "clock_skew passed a pending row over a skew within its limit"; exit 1; \
	else echo "clock_skew failed on a pending row over a pass, as it must"; fi
	@if $(PYTHON_EXE) flow/hkc_top/clock_skew.py --pending /dev/null $(SKEW_FAILS)/sinks.tsv tests/cases/bad_skew_bank.lib \
	    > $(SKEW_FAILS)/missing.log || ! grep -q "^FAIL input: .*sinks.tsv" $(SKEW_FAILS)/missing.log; then \
	  cat $(SKEW_FAILS)/missing.log; echo "clock_skew passed without its sinks"; exit 1; \
	else echo "clock_skew failed without its sinks, as it must"; fi

# top global route, with repair on the routes
# The skew check comes first as an order-only input, so that it stops the flow on a miss and
# leaves the stamp, and so the stage, alone when only the check reruns.
$(TOP)/groute/inputs.sha: $(TOP)/clock/hkc_top.odb $(TOP_SETUP) flow/hkc_top/global_route.tcl flow/hkc_top/stage.tcl $(PNR_LAYER_HOOK) $(PNR_REPAIR_HOOK) FORCE | $(TOP)/clock/skew.txt
	$(stamp)

$(TOP)/groute/hkc_top.odb: $(TOP)/groute/inputs.sha
	$(call top_stage,flow/hkc_top/global_route.tcl)
	@head -5 $(@D)/report.txt

top-groute: $(TOP)/groute/hkc_top.odb

# top detailed route
$(TOP)/route/inputs.sha: $(TOP)/groute/hkc_top.odb $(TOP_SETUP) flow/hkc_top/route.tcl flow/hkc_top/stage.tcl FORCE
	$(stamp)

$(TOP)/route/hkc_top.odb: $(TOP)/route/inputs.sha
	$(call top_stage,flow/hkc_top/route.tcl)
	@head -5 $(@D)/report.txt

# top ECO on the routed strip, for what the extracted wires still miss
$(TOP)/eco/inputs.sha: $(TOP)/route/hkc_top.odb $(TOP_SETUP) flow/hkc_top/eco.tcl flow/hkc_top/stage.tcl $(PNR_OPTIONS) $(PNR_REPAIR_HOOK) FORCE
	$(stamp)

$(TOP)/eco/hkc_top.odb: $(TOP)/eco/inputs.sha
	$(call top_stage,flow/hkc_top/eco.tcl)
	@head -5 $(@D)/report.txt

# OpenROAD's extraction of a saved stage's DEF, the one that sign-off runs: STAGE SPEF
# The router's own extraction reads the top's clock trunks about 29 ps faster at SS (tools/README.rst,
# Extraction), which left run 41 short of setup and hold in sign-off where the flow read them met.
OPENROAD_EXE ?= openroad
define top_extract
	BLOCK=hkc_top EXTRACT_STAGE=$(1) EXTRACT_SPEF=$(2) $(OPENROAD_EXE) -exit -no_init flow/hkc_top/extract.tcl \
	  > $(basename $(2)).extract.log 2>&1 || { tail -20 $(basename $(2)).extract.log; exit 1; }
endef

# top trim: the last ECO, timed on OpenROAD's extraction of the ECO's layout one corner a session, on
# the few ends within its margins (hold at FF in trim_hold.tcl, then setup at SS and the edits)
$(TOP)/trim/inputs.sha: $(TOP)/eco/hkc_top.odb $(TOP_SETUP) flow/hkc_top/trim.tcl flow/hkc_top/trim_hold.tcl flow/hkc_top/extract.tcl flow/hkc_top/stage.tcl $(PNR_OPTIONS) $(PNR_REPAIR_HOOK) FORCE
	$(stamp)

$(TOP)/trim/hkc_top.odb: $(TOP)/trim/inputs.sha
	@mkdir -p $(@D)
	$(call top_extract,eco,$(@D)/eco.spef)
	$(call top_stage,flow/hkc_top/trim_hold.tcl)
	@mv $(@D)/log $(@D)/hold.log
	$(call top_stage,flow/hkc_top/trim.tcl)
	@grep '^trim:' $(@D)/log

# top balance: threshold-voltage swaps of a few clock buffers on the first round's layout, timed on
# OpenROAD's extraction of it; no wire changes (flow/hkc_top/balance.tcl)
$(TOP)/balance/inputs.sha: $(TOP)/trim/hkc_top.odb $(TOP_SETUP) flow/hkc_top/balance.tcl flow/hkc_top/extract.tcl flow/hkc_top/stage.tcl FORCE
	$(stamp)

$(TOP)/balance/hkc_top.odb: $(TOP)/balance/inputs.sha
	@mkdir -p $(@D)
	$(call top_extract,trim,$(@D)/trim.spef)
	$(call top_stage,flow/hkc_top/balance.tcl)
	@grep '^balance:' $(@D)/log

top-balance: $(TOP)/balance/hkc_top.odb

# A second round times the balanced layout, so that the first round's moves and reroutes and the
# balance's swaps are seen.
$(TOP)/trim2/inputs.sha: $(TOP)/balance/hkc_top.odb $(TOP_SETUP) flow/hkc_top/trim.tcl flow/hkc_top/trim_hold.tcl flow/hkc_top/extract.tcl flow/hkc_top/stage.tcl $(PNR_OPTIONS) $(PNR_REPAIR_HOOK) FORCE
	$(stamp)

$(TOP)/trim2/hkc_top.odb: $(TOP)/trim2/inputs.sha
	@mkdir -p $(@D)
	$(call top_extract,balance,$(@D)/balance.spef)
	$(call top_stage,flow/hkc_top/trim_hold.tcl,TRIM_FROM=balance TRIM_STAGE=trim2)
	@mv $(@D)/log $(@D)/hold.log
	$(call top_stage,flow/hkc_top/trim.tcl,TRIM_FROM=balance TRIM_STAGE=trim2)
	@grep '^trim:' $(@D)/log

top-trim: $(TOP)/trim2/hkc_top.odb

# top final layout: fill, DEF and database, netlist, and OpenROAD's extraction timed at both corners
# TOP_FINAL_FROM=route takes the routed strip without the ECO, eco without the trim, and trim
# without its second round.
TOP_FINAL_FROM ?= trim2
export TOP_FINAL_FROM
$(TOP)/final/inputs.sha: $(TOP)/$(TOP_FINAL_FROM)/hkc_top.odb $(TOP_SETUP) flow/hkc_top/final.tcl flow/hkc_top/final_report.tcl flow/hkc_top/extract.tcl flow/hkc_top/stage.tcl FORCE
	$(stamp)

$(TOP)/final/hkc_top.odb: $(TOP)/final/inputs.sha
	$(call top_stage,flow/hkc_top/final.tcl)
	$(call top_extract,final,$(@D)/hkc_top.spef)
	@mv $(@D)/log $(@D)/final.log
	$(call top_stage,flow/hkc_top/final_report.tcl)
	@head -5 $(@D)/report.txt

# top GDS, with the bank's own layout in each bank
$(TOP)/final/gds.sha: $(TOP)/final/hkc_top.odb $(BANK)/final/hkc_bank.gds $(TOP_BANK_LEF) scripts/merge_gds.py FORCE
	$(stamp)

$(TOP)/final/hkc_top.gds: $(TOP)/final/gds.sha
	$(PYTHON_EXE) scripts/merge_gds.py --platform $(PLATFORM_DIR) --lef $(TOP_BANK_LEF) \
	  --gds $(BANK)/final/hkc_bank.gds --allow-empty fakeram_ $(TOP)/final/hkc_top.def $@ > $(TOP)/final/gds.log 2>&1 || { tail -5 $(TOP)/final/gds.log; exit 1; }
	@tail -1 $(TOP)/final/gds.log

top-route: $(TOP)/route/hkc_top.odb
top-eco: $(TOP)/eco/hkc_top.odb
top-final: $(TOP)/final/hkc_top.odb $(TOP)/final/hkc_top.gds

# a picture of a saved stage in the open GUI's renderer
$(TOP)/%/hkc_top.png: $(TOP)/%/hkc_top.odb
	PICTURE_DEF=$(TOP)/$*/hkc_top.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	openroad -exit -no_init flow/hkc_top/picture.tcl > $(TOP)/$*/picture.log 2>&1

top-picture: $(TOP)/place/hkc_top.png

# the README's picture of the routed strip, from the GDS and DEF that top-final writes
# It reads the final layout as it stands and leaves make's stamps alone, so it
# also draws from a copied GDS and DEF without rerunning the flow.
strip-picture:
	$(PYTHON_EXE) flow/hkc_top/strip_picture.py --platform $(PLATFORM_DIR) --lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
	  --def $(TOP)/final/hkc_top.def $(TOP)/final/hkc_top.gds doc/images/hkc_top_routed.png

# drop maps of the top's grid from a sign-off run's ir check, red at the top's 2% share
TOP_IR_RUN ?= build/signoff/hkc_top
TOP_IR_MAP := $(PYTHON_EXE) scripts/ir_map.py --def $(TOP)/final/hkc_top.def --volts 0.7 --limit-pct 2
doc/images/hkc_top_ir_vdd.png: $(TOP_IR_RUN)/ir/VDD.voltage.csv scripts/ir_map.py
	$(TOP_IR_MAP) $< $@

doc/images/hkc_top_ir_vss.png: $(TOP_IR_RUN)/ir/VSS.voltage.csv scripts/ir_map.py
	$(TOP_IR_MAP) --ground $< $@

top-ir-maps: doc/images/hkc_top_ir_vdd.png doc/images/hkc_top_ir_vss.png

top-clean:
	rm -rf $(TOP)/floorplan $(TOP)/scan $(TOP)/grid $(TOP)/place $(TOP)/clock $(TOP)/groute $(TOP)/route $(TOP)/eco $(TOP)/trim $(TOP)/balance $(TOP)/trim2 $(TOP)/final
