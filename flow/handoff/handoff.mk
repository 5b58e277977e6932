# Hand-off views of the strip and its bank, included by the root Makefile

HANDOFF := build/handoff
HANDOFF_THREADS := 3
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func mbist shift
HANDOFF_COMPARE_CORNERS ?= SS FF

# Final layouts, their GDS and the bank's views, read and never rebuilt here
HANDOFF_INPUTS := $(TOP)/final/hkc_top.odb $(TOP)/final/hkc_top.def $(TOP)/final/hkc_top.v $(TOP)/final/hkc_top.spef \
  $(TOP)/final/hkc_top.gds $(BANK)/final/hkc_bank.odb $(BANK)/final/hkc_bank.def $(BANK)/final/hkc_bank.v \
  $(BANK)/final/hkc_bank.spef $(BANK)/final/hkc_bank.gds $(TOP_BANK_LEF) \
  $(foreach corner,$(HANDOFF_CORNERS),$(TOP_BANK_VIEWS)/hkc_bank_$(corner).lib)

# Stamps of the GDS and the bank's views, each with the hashes of the inputs it was made from
HANDOFF_STAMPS ?= $(TOP)/final/gds.sha $(BANK)/final/gds.sha $(TOP_BANK_VIEWS)/inputs.sha

# Pairs of a file and its stamp or source, the first of which must be the newer
HANDOFF_ORDER := $(TOP)/final/hkc_top.gds:$(TOP)/final/gds.sha $(BANK)/final/hkc_bank.gds:$(BANK)/final/gds.sha \
  $(TOP_BANK_LEF):$(TOP_BANK_VIEWS)/inputs.sha $(TOP)/final/hkc_top.spef:$(TOP)/final/hkc_top.odb \
  $(BANK)/final/hkc_bank.spef:$(BANK)/final/hkc_bank.odb

.PHONY: handoff handoff-inputs handoff-compare handoff-check-fails handoff-compare-fails

# Run one views session of the strip: SESSION
define handoff_session
BLOCK=hkc_top THREADS=$(HANDOFF_THREADS) HANDOFF_OUT=$(HANDOFF) HANDOFF_SESSION=$(1) \
  $(PNR_RUN) flow/hkc_top/views.tcl > $(HANDOFF)/work/$(1).log 2>&1 || { tail -20 $(HANDOFF)/work/$(1).log; exit 1; }; \
grep -h '^views ' $(HANDOFF)/work/$(1).log | tail -3
endef

handoff-inputs:
	@status=0; for input in $(HANDOFF_INPUTS); do \
	  test -s $$input || { echo "handoff: $$input is missing"; status=1; }; \
	done; \
	if [ $$status -ne 0 ]; then echo "handoff: make bank-final bank-views top-final first"; exit 1; fi
	@for stamp in $(HANDOFF_STAMPS); do \
	  test -s $$stamp || { echo "handoff: $$stamp is missing"; exit 1; }; \
	  tail -n +2 $$stamp | sha256sum --check --quiet > /dev/null 2>&1 \
	    || { echo "handoff: $$stamp no longer matches its inputs: make bank-final bank-views top-final"; exit 1; }; \
	done
	@for pair in $(HANDOFF_ORDER); do \
	  newer=$${pair%%:*}; older=$${pair##*:}; \
	  test ! $$older -nt $$newer || { echo "handoff: $$newer is older than $$older, which it is made from"; exit 1; }; \
	done
	@echo "handoff: inputs present and in order"

handoff: handoff-inputs
	@rm -rf $(HANDOFF)/gds $(HANDOFF)/lef $(HANDOFF)/lib $(HANDOFF)/verilog $(HANDOFF)/spef $(HANDOFF)/sdc $(HANDOFF)/work
	@mkdir -p $(HANDOFF)/gds $(HANDOFF)/lef $(HANDOFF)/lib $(HANDOFF)/verilog $(HANDOFF)/spef $(HANDOFF)/sdc $(HANDOFF)/work
	cp $(TOP)/final/hkc_top.gds $(BANK)/final/hkc_bank.gds $(HANDOFF)/gds/
	cp $(TOP)/final/hkc_top.v $(BANK)/final/hkc_bank.v $(HANDOFF)/verilog/
	cp $(TOP_BANK_LEF) $(HANDOFF)/lef/
	cp $(foreach corner,$(HANDOFF_CORNERS),$(TOP_BANK_VIEWS)/hkc_bank_$(corner).lib) $(HANDOFF)/lib/
	@# ASAP7 has one set of extraction rules, so every corner takes the final extraction.
	@for corner in $(HANDOFF_CORNERS); do \
	  cp $(TOP)/final/hkc_top.spef $(HANDOFF)/spef/hkc_top_$$corner.spef; \
	  cp $(BANK)/final/hkc_bank.spef $(HANDOFF)/spef/hkc_bank_$$corner.spef; \
	done
	@for session in $(HANDOFF_CORNERS) $(HANDOFF_MODES); do \
	  echo "handoff: $$session"; \
	  $(call handoff_session,$$session); \
	done
	@cat $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/work/latency_$(corner).tsv) | awk 'NR == 1 || !/^clock/' > $(HANDOFF)/latency.tsv
	@cp $(HANDOFF)/work/pins.tsv $(HANDOFF)/pins.tsv
	$(PYTHON_EXE) scripts/check_handoff.py $(HANDOFF)
	@cd $(HANDOFF) && find gds lef lib verilog spef sdc latency.tsv pins.tsv -type f | sort | xargs sha256sum > manifest.sha256
	@{ echo "top $$(sha256sum < $(TOP)/final/hkc_top.odb | cut -c1-16)"; echo "bank $$(sha256sum < $(BANK)/final/hkc_bank.odb | cut -c1-16)"; } > $(HANDOFF)/source.txt
	@echo "handoff: views of $$(cat $(HANDOFF)/source.txt | tr '\n' ' ')in $(HANDOFF)"

# show that the input check fails on a stale stamp, and the views check on a view with an M8 supply
# shape, a missing corner and an empty GDS
HANDOFF_BAD := build/handoff_fails
handoff-check-fails:
	@test -s $(HANDOFF)/manifest.sha256 || { echo "handoff-check-fails: run make handoff first"; exit 1; }
	@rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)
	@cd $(HANDOFF) && cp -r --parents lef lib/hkc_top_slow.lib lib/hkc_top_typical.lib lib/hkc_bank_*.lib verilog/hkc_top.v sdc pins.tsv latency.tsv $(CURDIR)/$(HANDOFF_BAD)/
	@mkdir -p $(HANDOFF_BAD)/gds $(HANDOFF_BAD)/spef && touch $(HANDOFF_BAD)/gds/hkc_top.gds
	@sed -i '0,/^      LAYER M9 ;/s//      LAYER M8 ;\n        RECT  0 0 1.6 1.6 ;\n&/' $(HANDOFF_BAD)/lef/hkc_top.lef
	@sed '2s/^[0-9a-f]\{8\}/00000000/' $(TOP)/final/gds.sha > $(HANDOFF_BAD)/gds.sha
	@if $(MAKE) --no-print-directory handoff-inputs HANDOFF_STAMPS=$(HANDOFF_BAD)/gds.sha > $(HANDOFF_BAD)/stale.out 2>&1 \
	    || ! grep -q "no longer matches its inputs" $(HANDOFF_BAD)/stale.out; then \
	  cat $(HANDOFF_BAD)/stale.out; echo "handoff-inputs passed a stamp that does not match the top's database"; exit 1; \
	else echo "handoff-inputs failed on a stale stamp, as it must"; fi
	@status=0; $(PYTHON_EXE) scripts/check_handoff.py $(HANDOFF_BAD) > $(HANDOFF_BAD)/check.out 2>&1 || status=$$?; \
	for fault in "supply pin VDD has a shape on M8" "lib/hkc_top_fast.lib is missing" "gds/hkc_top.gds is empty"; do \
	  grep -q "$$fault" $(HANDOFF_BAD)/check.out || { cat $(HANDOFF_BAD)/check.out; echo "check_handoff missed: $$fault"; exit 1; }; \
	done; \
	if [ $$status -eq 1 ]; then echo "check_handoff failed on the bad views, as it must"; \
	else cat $(HANDOFF_BAD)/check.out; echo "check_handoff ended with $$status on the bad views, not 1"; exit 1; fi

# Port slack of the strip's views against flat timing of the same layout
HANDOFF_COMPARE := $(HANDOFF)/compare
HANDOFF_FLAT_ENV = FLAT_MODE=func FLAT_OUT=$(HANDOFF_COMPARE)/flat FLAT_TOP_NETLIST=$(TOP)/final/hkc_top.v \
  FLAT_TOP_SPEF=$(TOP)/final/hkc_top.spef FLAT_BANK_NETLIST=$(BANK)/final/hkc_bank.v FLAT_BANK_SPEF=$(BANK)/final/hkc_bank.spef \
  FLAT_PATH_COUNT=10

# Compare the views' port slack with flat timing in DIR and write DIR/report.txt, failing on a miss: DIR
define compare_views
$(PYTHON_EXE) scripts/compare_views.py --dir $(1) --latency $(HANDOFF)/latency.tsv --corners "$(HANDOFF_COMPARE_CORNERS)" \
  > $(1)/report.txt || { cat $(1)/report.txt; exit 1; }; \
cat $(1)/report.txt
endef

handoff-compare:
	@test -s $(HANDOFF)/manifest.sha256 || { echo "handoff-compare: run make handoff first"; exit 1; }
	@rm -rf $(HANDOFF_COMPARE) && mkdir -p $(HANDOFF_COMPARE)
	@for corner in $(HANDOFF_COMPARE_CORNERS); do \
	  echo "handoff-compare: model at $$corner"; \
	  BLOCK=hkc_top THREADS=$(HANDOFF_THREADS) HANDOFF_OUT=$(HANDOFF) COMPARE_OUT=$(HANDOFF_COMPARE) COMPARE_CORNER=$$corner \
	    $(PNR_RUN) flow/handoff/model_timing.tcl > $(HANDOFF_COMPARE)/model_$$corner.log 2>&1 \
	    || { tail -20 $(HANDOFF_COMPARE)/model_$$corner.log; exit 1; }; \
	  echo "handoff-compare: flat at $$corner"; \
	  BLOCK=hkc_top THREADS=$(HANDOFF_THREADS) FLAT_CORNER=$$corner $(HANDOFF_FLAT_ENV) COMPARE_OUT=$(HANDOFF_COMPARE) \
	    $(PNR_RUN) flow/handoff/flat_ports.tcl > $(HANDOFF_COMPARE)/flat_$$corner.log 2>&1 \
	    || { tail -20 $(HANDOFF_COMPARE)/flat_$$corner.log; exit 1; }; \
	done
	$(call compare_views,$(HANDOFF_COMPARE))

# show that the comparison, as handoff-compare runs it, fails when the model lost a port group at one corner
handoff-compare-fails:
	@test -s $(HANDOFF_COMPARE)/report.txt || { echo "handoff-compare-fails: run make handoff-compare first"; exit 1; }
	@rm -rf $(HANDOFF_BAD)/compare && mkdir -p $(HANDOFF_BAD)/compare
	@cp $(HANDOFF_COMPARE)/*.tsv $(HANDOFF_BAD)/compare/
	@sed -i '/^south_in\t/d' $(HANDOFF_BAD)/compare/model_SS.tsv
	@status=0; ( $(call compare_views,$(HANDOFF_BAD)/compare) ) > $(HANDOFF_BAD)/compare.out 2>&1 || status=$$?; \
	if [ $$status -eq 1 ] && grep -q "^FAIL south_in.*missing from model_SS.tsv" $(HANDOFF_BAD)/compare.out; then \
	  echo "handoff-compare failed on a model without the south inputs, as it must"; \
	else cat $(HANDOFF_BAD)/compare.out; echo "handoff-compare ended with $$status on a lost group, not 1"; exit 1; fi
