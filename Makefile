# ==========================================================================
# Makefile  Synthesis, layout to GDS, and checks
# ==========================================================================

include tools/tools.mk
include flow/config.mk

PYTHON   ?= python3
RTL      := $(if $(wildcard design.json),$(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))"),$(sort $(wildcard rtl/*.sv)))
STAMP    := $(PYTHON) scripts/stamp.py

export FLOW_BUILD := $(BUILD)

.PHONY: power-sources signoff-run
.PHONY: all ci ci-flow synth floorplan place report cts route final gds picture picture-routed \
        equivalence early check-floorplan test-check-floorplan check-tools bench signoff clean FORCE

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

# ---- Clock trees, routing and the final layout ----------------------------

$(eval $(call layout,4_cts,$(PLACED).odb,flow/cts.tcl))
$(eval $(call layout,5_1_grt,$(BUILD)/4_cts.odb,flow/global_route.tcl))
$(eval $(call layout,5_2_route,$(BUILD)/5_1_grt.odb,flow/route.tcl))
$(eval $(call layout,6_1_fill,$(BUILD)/5_2_route.odb,flow/fill.tcl))
$(eval $(call layout,6_final,$(BUILD)/6_1_fill.odb,flow/final.tcl))

$(FINAL).gds: $(FINAL).odb flow/gds.py
	@start=$$(date +%s%N); \
	$(STREAM_RUN) flow/gds.py -rd def_file=$(FINAL).def -rd top_name=$(DESIGN) -rd gds_file=$@ \
	    > $(LOGS)/6_gds.log 2>&1 || { tail -20 $(LOGS)/6_gds.log; exit 1; }; \
	echo "6_gds $$(( ($$(date +%s%N) - start) / 1000000 )) ms" >> $(LOGS)/times.txt

cts: $(BUILD)/4_cts.odb
route: $(BUILD)/5_2_route.odb
final: $(FINAL).odb
	@cat $(REPORTS)/6_final_summary.txt
gds: $(FINAL).gds

# ---- Picture --------------------------------------------------------------

picture: $(PLACED).odb
	FLOW_PICTURE=$(REPORTS)/layout_placed.ppm $(VIEWER_RUN) flow/picture.tcl > $(LOGS)/picture.log 2>&1 \
	    || { tail -20 $(LOGS)/picture.log; exit 1; }
	$(PYTHON) scripts/shrink_png.py $(REPORTS)/layout_placed.ppm $(PICTURE) 2
	@size=$$(stat -c %s $(PICTURE)); echo "$(PICTURE): $$size bytes"; test $$size -lt 300000

picture-routed: $(FINAL).odb
	FLOW_PICTURE=$(REPORTS)/layout_routed.ppm $(VIEWER_RUN) flow/picture_routed.tcl > $(LOGS)/picture_routed.log 2>&1 \
	    || { tail -20 $(LOGS)/picture_routed.log; exit 1; }
	$(PYTHON) scripts/shrink_png.py $(REPORTS)/layout_routed.ppm $(ROUTED_PICTURE) 2
	@size=$$(stat -c %s $(ROUTED_PICTURE)); echo "$(ROUTED_PICTURE): $$size bytes"; test $$size -lt 300000

# ---- Checks ---------------------------------------------------------------

check-floorplan: $(REPORTS)/place_summary.txt test-check-floorplan
	$(PYTHON) scripts/check_floorplan.py --def $(PLACED).def --setup $(SETUP) \
	    --spec doc/spec.rst --interface doc/interface.rst

test-check-floorplan:
	$(PYTHON) tests/check_floorplan/run.py

# The netlists are read as they stand and never rebuilt here.
.PHONY: scan-check test-scan-check xcheck test-xcheck
SCAN_NETLISTS ?= $(FINAL).v $(PLACED).v

scan-check:
	$(PYTHON) scripts/scan_check.py $(addprefix --netlist ,$(SCAN_NETLISTS)) --work build/scancheck \
	    --sim "$(SIM_CHECK)"

test-scan-check:
	$(PYTHON) tests/scan/run_broken.py --netlist $(FINAL).v --work build/scancheck/broken --sim "$(SIM_CHECK)"

xcheck:
	$(PYTHON) tests/xcheck/run.py --work build/xcheck --sim "$(SIM_CHECK)" --netlist $(FINAL).v $(RTL)

test-xcheck:
	$(PYTHON) tests/xcheck/run_broken.py --work build/xcheck/broken --sim "$(SIM_CHECK)" $(RTL)

equivalence: $(PLACED).odb
	$(EQUIV_RUN) $(PLACED).v $(BUILD)/synth_stages $(BUILD)/equivalence $(THREADS) $(RTL)

early: $(PLACED).odb
	signoff run $(CONFIG) --early $(PLACED).def --out build/signoff/hdc.early

bench:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/hdc.bench

# The whole sign-off and the project's own checks; SIGNOFF_ARGS=--record
# renews runs/signoff.csv.
signoff: $(FINAL).gds
	@$(PYTHON) scripts/run_steps.py signoff-run check-floorplan scan-check xcheck

signoff-run: $(FINAL).gds
	signoff run $(CONFIG) --out build/signoff/$(DESIGN) $(SIGNOFF_ARGS)

# ---- Supply feed points ---------------------------------------------------

power-sources: $(FINAL).odb
	$(PYTHON) scripts/power_sources.py $(FINAL).def signoff/hdc_power.toml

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
