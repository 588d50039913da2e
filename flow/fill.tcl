# ==========================================================================
# fill.tcl  Filler cells in the routed rows
# ==========================================================================

source flow/setup.tcl
read_stage 5_2_route

# Plain fillers only: the decap cells break Metal1 spacing (M1.b).
filler_placement $fill_cells
global_connect
check_placement

write_stage 6_1_fill
