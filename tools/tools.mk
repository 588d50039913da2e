# ==========================================================================
# tools.mk  Tool commands and their options for the flow
# ==========================================================================

THREADS    ?= 8

# ---- Synthesis ------------------------------------------------------------

SYNTH      := gatesyn
SYNTH_RUN   = TMPDIR=/tmp SYNTH_CLOCK_GATE=$(CLOCK_GATE_CELL) $(SYNTH) tools/synth.tcl
UNITS_RUN   = TMPDIR=/tmp $(SYNTH) tools/synth_units.tcl

# ---- Layout ---------------------------------------------------------------

PNR        := laypnr
PNR_RUN     = $(PNR) -exit -no_init -threads $(THREADS)

# ---- Simulation -----------------------------------------------------------

SIM        := poppy
SIM_RUN     = $(SIM) sim
SIM_CHECK   = $(SIM) sim --threads $(THREADS) --build-threads $(THREADS)

# ---- Pictures -------------------------------------------------------------

VIEWER     := openroad
VIEWER_RUN  = QT_QPA_PLATFORM=offscreen $(VIEWER) -exit -no_init -no_splash

# ---- Timing of the hand-off views -----------------------------------------

# laypnr's timer setting for the timing models (tools/model_timing.tcl).
MODEL_SETTINGS := tools/model_timing.tcl

TIMER      := sta
TIMER_RUN   = $(TIMER) -no_init -no_splash -exit -threads $(THREADS)

# ---- Extraction of routed layouts -----------------------------------------

# Where a revision extracts by the sign-off's method, the sign-off's own
# extraction tool runs it: laypnr's extraction of the same DEF with the same
# rules gave 5% more capacitance.
EXTRACTOR  := openroad
export FLOW_EXTRACTOR = $(EXTRACTOR) -exit -no_init -no_splash -threads $(THREADS)

# ---- Layout stream --------------------------------------------------------

STREAM     := klayout
STREAM_RUN  = $(STREAM) -zz -r

# ---- Equivalence ----------------------------------------------------------

EQUIV      := eqcheck
EQUIV_RUN   = bash tools/eqcheck.sh
