# ==========================================================================
# config.mk  Files and folders of the layout flow, for make
# ==========================================================================

DESIGN         := hdc
REVISION       := a0
BUILD          := build/flow
REPORTS        := $(BUILD)/reports
LOGS           := $(BUILD)/logs
SETUP          := flow/setup.tcl
FUNC_SDC       := constraints/hdc_func.sdc
SDC            := $(FUNC_SDC) constraints/hdc_shift.sdc
PLACED         := $(BUILD)/3_2_stitch
ROUTED         := 5_2_route
FINAL          := $(BUILD)/6_final
PICTURE        := doc/layout_placed.png
ROUTED_PICTURE := doc/layout_routed.png
CONFIG         := signoff/$(DESIGN).toml
