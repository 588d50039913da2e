# ==========================================================================
# route_eco.tcl  Timing repair on the extracted routed layout
# ==========================================================================

source flow/setup.tcl
set ::clock_tree_built 1
read_stage_corners 5_2_route

set block   [ord::get_db_block]
set reports $build/reports
file delete $reports/5_3_eco_summary.txt

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers

read_extracted $build/5_3_eco_routed.spef $build/5_2_route.def
timing_summary $reports/5_3_eco_summary.txt extracted

# ---- Connections and places before the repair ----------------------------

proc net_shape {net} {
    set pins [lmap iterm [$net getITerms] {
        set inst [$iterm getInst]
        list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]
    }]
    lsort $pins
}

set before [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    dict set before [$net getName] [net_shape $net]
}

# ---- Repair ---------------------------------------------------------------

global_route -start_incremental
set_max_transition $data_slew [current_design]
repair_timing -setup -setup_margin $route_eco_setup
repair_timing -hold -hold_margin $route_eco_hold
detailed_placement
check_placement

# A net whose pins, cells or places changed loses its wires and is routed
# again. Every other net keeps its detailed route.
set rerouted 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [net_shape $net]} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr rerouted
}
puts "route eco: $rerouted nets routed again"
global_route -end_incremental

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $reports/5_3_eco_drc.rpt -verbose 1

set violations [check_antennas -report_file $reports/5_3_eco_antennas.rpt]
if {$violations > 0} {
    repair_antennas $antenna_cell -ratio_margin $antenna_margin
    detailed_placement
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $reports/5_3_eco_drc.rpt -verbose 1
    check_antennas -report_file $reports/5_3_eco_antennas.rpt
}
check_placement
check_wiring
drt::check_drc -output_file $reports/5_3_eco_check.rpt

# ---- Result ---------------------------------------------------------------

write_stage 5_3_eco
read_extracted $build/5_3_eco.spef $build/5_3_eco.def
timing_summary $reports/5_3_eco_summary.txt repaired
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 3 > $reports/5_3_eco_paths.rpt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 3 >> $reports/5_3_eco_paths.rpt
puts [exec cat $reports/5_3_eco_summary.txt]
