# ==========================================================================
# Makefile.inc  Revision A1 sources, bench, synthesis and layout
# ==========================================================================

ifndef SYNTH_RUN
include tools/tools.mk
endif

A1_BUILD   ?= build/a1
A1_PATCHES ?= eco/a1_step_hold.patch eco/a1_dec_changed.patch

.PHONY: a1-rtl a1-bench a1-synth

PYTHON           ?= python3
A1_BENCH_PATCHES ?= eco/a1_bench.patch eco/a1_model.patch

# ---- Patched copies of the RTL, bench and model ---------------------------

# $(call revision_sources,NAME,FOLDER,RTL PATCHES,DESIGN OPTIONS,BENCH
# PATCHES,CASES SCRIPT,DESIGN SCRIPT) makes NAME-rtl and NAME-bench, which
# copy and patch the RTL, the bench and the model into FOLDER. A later
# revision's bench patches go over A1's, its cases script rewrites A1's
# cases in place, and its design script edits A1's design.json. The copy is made anew on every call, so that a patch
# that no longer applies to the current rtl/ stops the build. It is made
# beside the folder and synced into it by content, so that a file whose
# content stays the same is never rewritten under a run that reads it. The
# expected vectors come from the patched model, over the A0 cases' stimulus
# and over the two cases of the A1 changes.
define revision_sources
$(1)-rtl:
	rm -rf $(2).next
	mkdir -p $(2).next $(2)
	cp -r rtl $(2).next/rtl
	for change in $(3); do \
	    patch -d $(2).next -p1 --batch --forward --no-backup-if-mismatch < $$$$change || exit 1; \
	done
	rsync -rc --delete $(2).next/rtl/ $(2)/rtl/
	rm -rf $(2).next

$(1)-bench: $(1)-rtl
	rm -rf $(2).next
	mkdir -p $(2).next/tb $(2).next/model
	cp tb/hdc_tb.sv $(2).next/tb/
	cp model/*.py $(2).next/model/
	for change in $(A1_BENCH_PATCHES) $(5); do \
	    patch -d $(2).next -p1 --batch --forward --no-backup-if-mismatch < $$$$change || exit 1; \
	done
	$(PYTHON) eco/a1_cases.py --model $(2).next/model --cases tests/cases --out $(2).next/cases
	$(if $(6),$(PYTHON) $(6) --model $(2).next/model --cases $(2).next/cases)
	$(PYTHON) $(2).next/model/hdc_model.py --cases $(2).next/cases \
	    --check $$$$(ls $(2).next/cases | sed -n 's/\.in\.hex$$$$//p')
	$(PYTHON) eco/a1_design.py design.json $(2) $(2).next/design.json $(4)
	$(if $(7),$(PYTHON) $(7) $(2).next/design.json)
	for part in tb model cases; do rsync -rc --delete $(2).next/$$$$part/ $(2)/$$$$part/ || exit 1; done
	cmp -s $(2).next/design.json $(2)/design.json || cp $(2).next/design.json $(2)/design.json
	rm -rf $(2).next
endef

$(eval $(call revision_sources,a1,$(A1_BUILD),$(A1_PATCHES)))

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
