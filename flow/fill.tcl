# ==========================================================================
# fill.tcl  Filler cells in the routed rows
# ==========================================================================

source flow/setup.tcl

# The routed stage: 5_2_route, or 5_3_eco where a revision repairs on the
# extracted routes.
read_stage [expr {[info exists env(FLOW_ROUTED)] ? $env(FLOW_ROUTED) : "5_2_route"}]

# Plain fillers only: the decap cells break Metal1 spacing (M1.b).
filler_placement $fill_cells
global_connect
check_placement

write_stage 6_1_fill
