# ==========================================================================
# route.tcl  Detailed routes and the antenna check on them
# ==========================================================================

source flow/setup.tcl
set ::clock_tree_built 1
read_stage_corners 5_1_grt

set reports $build/reports
file delete $reports/5_2_route_summary.txt

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers
lassign [split $signal_layers -] bottom_layer top_layer

# ---- Routes ---------------------------------------------------------------

detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $reports/5_2_route_drc.rpt -verbose 1

# Antenna repair on the routed nets, and the router again where it added cells
set violations [check_antennas -report_file $reports/5_2_route_antennas.rpt]
if {$violations > 0} {
    repair_antennas $antenna_cell -ratio_margin $antenna_margin
    detailed_placement
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $reports/5_2_route_drc.rpt -verbose 1
    check_antennas -report_file $reports/5_2_route_antennas.rpt
}

check_placement
check_wiring
drt::check_drc -output_file $reports/5_2_route_check.rpt

write_stage 5_2_route
