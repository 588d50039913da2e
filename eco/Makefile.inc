# ==========================================================================
# Makefile.inc  Revision A1 sources and synthesis from the A0 RTL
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

# ---- Synthesis ------------------------------------------------------------

a1-synth: a1-rtl
	rm -rf $(A1_BUILD)/synth_stages
	mkdir -p $(A1_BUILD)/reports
	$(SYNTH_RUN) $(A1_BUILD)/1_synth.v $(A1_BUILD)/synth_stages $(A1_BUILD)/reports $(THREADS) \
	    constraints/hdc_func.sdc $$(ls $(A1_BUILD)/rtl/*.sv | sort) \
	    > $(A1_BUILD)/1_synth.log 2>&1 || { tail -30 $(A1_BUILD)/1_synth.log; exit 1; }
	@cat $(A1_BUILD)/reports/synth_summary.txt
