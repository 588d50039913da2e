# ==========================================================================
# Makefile  Synthesis, layout to global placement, and checks
# ==========================================================================

include tools/tools.mk
include flow/config.mk

PYTHON   ?= python3
RTL      := $(if $(wildcard design.json),$(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))"),$(sort $(wildcard rtl/*.sv)))
STAMP    := $(PYTHON) scripts/stamp.py

export FLOW_BUILD := $(BUILD)

.PHONY: all ci ci-flow synth floorplan place report picture equivalence early \
        check-floorplan test-check-floorplan check-tools bench signoff clean FORCE

all: place

# ---- Folders --------------------------------------------------------------

$(BUILD)/.stamp:
	mkdir -p $(BUILD) $(REPORTS) $(LOGS)
	touch $@

# ---- Synthesis ------------------------------------------------------------

# Every stage keeps a hash of what it reads and runs again only when that
# hash changes, whatever the files' times.
$(BUILD)/1_synth.sum: $(RTL) FORCE | $(BUILD)/.stamp
	@$(STAMP) $@ $(RTL) tools/synth.tcl constraints/hdc_func.sdc -- "$(SYNTH)"

$(BUILD)/1_synth.v: $(BUILD)/1_synth.sum
	@test -n "$(RTL)" || { echo "no RTL in rtl/"; exit 1; }
	rm -rf $(BUILD)/synth_stages
	@start=$$(date +%s%N); \
	$(SYNTH_RUN) $@ $(BUILD)/synth_stages $(REPORTS) $(THREADS) constraints/hdc_func.sdc $(RTL) \
	    > $(LOGS)/1_synth.log 2>&1 || { tail -30 $(LOGS)/1_synth.log; exit 1; }; \
	echo "1_synth $$(( ($$(date +%s%N) - start) / 1000000 )) ms" >> $(LOGS)/times.txt
	@cat $(REPORTS)/synth_summary.txt

synth: $(BUILD)/1_synth.v

# ---- Layout stages --------------------------------------------------------

# $(call layout,STAGE,INPUTS,SCRIPTS): the first script runs the stage.
define layout
$(BUILD)/$(1).sum: $(2) FORCE | $(BUILD)/.stamp
	@$$(STAMP) $$@ $(2) $(3) $(SETUP) constraints/hdc_func.sdc -- "$$(PNR)"

$(BUILD)/$(1).odb: $(BUILD)/$(1).sum
	@echo "$(1)"
	@start=$$$$(date +%s%N); \
	$$(PNR_RUN) $(firstword $(3)) > $(LOGS)/$(1).log 2>&1 || { tail -30 $(LOGS)/$(1).log; exit 1; }; \
	echo "$(1) $$$$(( ($$$$(date +%s%N) - start) / 1000000 )) ms" >> $(LOGS)/times.txt
endef

$(eval $(call layout,2_1_floorplan,$(BUILD)/1_synth.v,flow/floorplan.tcl flow/macros.tcl flow/pins.tcl))
$(eval $(call layout,2_2_scan_swap,$(BUILD)/2_1_floorplan.odb,flow/scan_swap.tcl))
$(eval $(call layout,2_3_pdn,$(BUILD)/2_2_scan_swap.odb,flow/pdn.tcl))
$(eval $(call layout,2_4_spares,$(BUILD)/2_3_pdn.odb,flow/spares.tcl))
$(eval $(call layout,3_1_place,$(BUILD)/2_4_spares.odb,flow/place.tcl))
$(eval $(call layout,3_2_stitch,$(BUILD)/3_1_place.odb,flow/scan_stitch.tcl))

$(BUILD)/3_3_report.sum: $(PLACED).odb FORCE | $(BUILD)/.stamp
	@$(STAMP) $@ $(PLACED).odb flow/report.tcl $(SETUP) $(SDC) -- "$(PNR)"

$(REPORTS)/place_summary.txt: $(BUILD)/3_3_report.sum
	$(PNR_RUN) flow/report.tcl > $(LOGS)/3_3_report.log 2>&1 || { tail -30 $(LOGS)/3_3_report.log; exit 1; }
	@cat $@

floorplan: $(BUILD)/2_4_spares.odb
place: $(REPORTS)/place_summary.txt
report: $(REPORTS)/place_summary.txt

# ---- Picture --------------------------------------------------------------

picture: $(PLACED).odb
	FLOW_PICTURE=$(REPORTS)/layout_placed.ppm $(VIEWER_RUN) flow/picture.tcl > $(LOGS)/picture.log 2>&1 \
	    || { tail -20 $(LOGS)/picture.log; exit 1; }
	$(PYTHON) scripts/shrink_png.py $(REPORTS)/layout_placed.ppm $(PICTURE) 2
	@size=$$(stat -c %s $(PICTURE)); echo "$(PICTURE): $$size bytes"; test $$size -lt 300000

# ---- Checks ---------------------------------------------------------------

check-floorplan: $(REPORTS)/place_summary.txt test-check-floorplan
	$(PYTHON) scripts/check_floorplan.py --def $(PLACED).def --setup $(SETUP) \
	    --spec doc/spec.rst --interface doc/interface.rst

test-check-floorplan:
	$(PYTHON) tests/check_floorplan/run.py

equivalence: $(PLACED).odb
	$(EQUIV_RUN) $(PLACED).v $(BUILD)/synth_stages $(BUILD)/equivalence $(THREADS) $(RTL)

early: $(PLACED).odb
	signoff run $(CONFIG) --early $(PLACED).def --out build/signoff/hdc.early

bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/hdc.bench

signoff: $(PLACED).odb
	signoff run $(CONFIG)

# ---- CI -------------------------------------------------------------------

check-tools:
	@for tool in $(SYNTH) $(PNR) $(EQUIV) $(VIEWER) signoff; do \
	    command -v $$tool > /dev/null || { echo "$$tool is not on PATH"; exit 1; }; \
	done

ci-flow: $(REPORTS)/place_summary.txt check-floorplan

ci:
	@$(PYTHON) scripts/run_steps.py bench ci-flow equivalence early

clean:
	rm -rf $(BUILD)

FORCE:
