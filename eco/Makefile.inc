# ==========================================================================
# Makefile.inc  Revision A1 sources, bench, synthesis and layout
# ==========================================================================

ifndef SYNTH_RUN
include tools/tools.mk
endif

A1_BUILD   ?= build/a1
A1_PATCHES ?= eco/a1_step_hold.patch eco/a1_dec_changed.patch

.PHONY: a1-rtl a1-synth

# ---- Patched copy ---------------------------------------------------------

# The copy is made anew on every call, so that a patch that no longer
# applies to the current rtl/ stops the build.
a1-rtl:
	rm -rf $(A1_BUILD)/rtl
	mkdir -p $(A1_BUILD)
	cp -r rtl $(A1_BUILD)/rtl
	for change in $(A1_PATCHES); do \
	    patch -d $(A1_BUILD) -p1 --batch --forward --no-backup-if-mismatch < $$change || exit 1; \
	done

# ---- Testbench and vectors ------------------------------------------------

.PHONY: a1-bench

PYTHON           ?= python3
A1_BENCH_PATCHES ?= eco/a1_bench.patch eco/a1_model.patch

# The bench and the model are copied and patched like the RTL. The expected
# vectors come from the patched model, over the A0 cases' stimulus and over
# the two cases of the A1 changes.
a1-bench: a1-rtl
	rm -rf $(A1_BUILD)/tb $(A1_BUILD)/model $(A1_BUILD)/cases $(A1_BUILD)/design.json
	mkdir -p $(A1_BUILD)/tb $(A1_BUILD)/model
	cp tb/hdc_tb.sv $(A1_BUILD)/tb/
	cp model/*.py $(A1_BUILD)/model/
	for change in $(A1_BENCH_PATCHES); do \
	    patch -d $(A1_BUILD) -p1 --batch --forward --no-backup-if-mismatch < $$change || exit 1; \
	done
	$(PYTHON) eco/a1_cases.py --model $(A1_BUILD)/model --cases tests/cases --out $(A1_BUILD)/cases
	$(PYTHON) $(A1_BUILD)/model/hdc_model.py --cases $(A1_BUILD)/cases \
	    --check $$(ls $(A1_BUILD)/cases | sed -n 's/\.in\.hex$$//p')
	$(PYTHON) eco/a1_design.py design.json $(A1_BUILD) $(A1_BUILD)/design.json

# ---- Synthesis ------------------------------------------------------------

a1-synth: a1-rtl
	rm -rf $(A1_BUILD)/synth_stages
	mkdir -p $(A1_BUILD)/reports
	$(SYNTH_RUN) $(A1_BUILD)/1_synth.v $(A1_BUILD)/synth_stages $(A1_BUILD)/reports $(THREADS) \
	    constraints/hdc_func.sdc $$(ls $(A1_BUILD)/rtl/*.sv | sort) \
	    > $(A1_BUILD)/1_synth.log 2>&1 || { tail -30 $(A1_BUILD)/1_synth.log; exit 1; }
	@cat $(A1_BUILD)/reports/synth_summary.txt

# ---- Metal-only change on A0's routes -------------------------------------

.PHONY: a1-eco a1-gds a1-equivalence a1-timing

A0_FINAL   ?= build/flow/6_final
A1_FLOW    ?= $(A1_BUILD)/flow
A1_SIGNOFF ?= build/signoff/hdc_a1

# The change takes the place of A1's fill stage, and A0's final step then
# writes A1's database, netlist and extraction from it.
$(A1_FLOW)/6_final.odb: $(A0_FINAL).odb eco/a1_eco.tcl flow/setup.tcl flow/final.tcl constraints/hdc_func.sdc
	rm -rf $(A1_FLOW)
	mkdir -p $(A1_FLOW)/logs
	FLOW_BUILD=$(A1_FLOW) ECO_START=$(A0_FINAL).odb $(PNR_RUN) eco/a1_eco.tcl \
	    > $(A1_FLOW)/logs/6_1_eco.log 2>&1 || { tail -30 $(A1_FLOW)/logs/6_1_eco.log; exit 1; }
	FLOW_BUILD=$(A1_FLOW) $(PNR_RUN) flow/final.tcl \
	    > $(A1_FLOW)/logs/6_final.log 2>&1 || { tail -30 $(A1_FLOW)/logs/6_final.log; exit 1; }
	@cat $(A1_FLOW)/reports/6_final_summary.txt

$(A1_FLOW)/6_final.gds: $(A1_FLOW)/6_final.odb flow/gds.py
	$(STREAM_RUN) flow/gds.py -rd def_file=$(A1_FLOW)/6_final.def -rd top_name=hdc -rd gds_file=$@ \
	    > $(A1_FLOW)/logs/6_gds.log 2>&1 || { tail -20 $(A1_FLOW)/logs/6_gds.log; exit 1; }

a1-eco: $(A1_FLOW)/6_final.odb
a1-gds: $(A1_FLOW)/6_final.gds

a1-equivalence: a1-synth $(A1_FLOW)/6_final.odb
	$(EQUIV_RUN) $(A1_FLOW)/6_final.v $(A1_BUILD)/synth_stages $(A1_BUILD)/equivalence $(THREADS) \
	    $$(ls $(A1_BUILD)/rtl/*.sv | sort)

# Slack of the changed paths on the parasitics of an A1 sign-off run
a1-timing: $(A1_FLOW)/6_final.odb
	@printf '%-30s %-5s %9s %9s  %s\n' group corner setup_ns hold_ns "worst setup path" > $(A1_FLOW)/reports/a1_paths.txt
	@for corner in slow typ fast; do \
	    log=$(A1_FLOW)/logs/a1_timing_$$corner.log; \
	    FLOW_BUILD=$(A1_FLOW) ECO_PARASITICS=$(A1_SIGNOFF)/parasitics ECO_CORNER=$$corner $(PNR_RUN) eco/a1_timing.tcl \
	        > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	    cat $(A1_FLOW)/reports/a1_paths_$$corner.txt >> $(A1_FLOW)/reports/a1_paths.txt; \
	done
	@cat $(A1_FLOW)/reports/a1_paths.txt
