# ==========================================================================
# final.tcl  Final database, netlist and extracted timing
# ==========================================================================

source flow/setup.tcl
set ::clock_tree_built 1
read_stage_corners 6_1_fill

set reports $build/reports
file delete $reports/6_final_summary.txt

global_connect
check_placement
check_wiring
drt::check_drc -output_file $reports/6_final_drc.rpt
check_antennas -report_file $reports/6_final_antennas.rpt

write_stage 6_final
write_verilog $build/6_final.v

# ---- Extracted timing -----------------------------------------------------

# A revision that sets port_budgets to signoff times its output budgets as
# the sign-off's timer reads them (flow/port_budgets.tcl).
set signoff_budgets [expr {[info exists port_budgets] && $port_budgets eq "signoff"}]
if {$signoff_budgets} {
    source flow/port_budgets.tcl
    if {[info exists env(FLOW_TIMER_SETTINGS)]} { source $env(FLOW_TIMER_SETTINGS) }
}
read_extracted $build/6_final.spef $build/6_final.def
if {$signoff_budgets} { read_constraints_extracted $build/6_final.spef }
timing_summary $reports/6_final_summary.txt extracted
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 3 > $reports/6_final_paths.rpt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 3 >> $reports/6_final_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.rpt
if {$signoff_budgets} { puts "output budgets restated at [restate_output_references] ports" }
write_endpoint_slacks $reports/6_final_endpoints.tsv
foreach corner {slow fast} {
    puts [format "mean arrival at %s: clk_core %.3f ns, clk_axi %.3f ns" $corner \
              [mean_clock_arrival clk_core $corner] [mean_clock_arrival clk_axi $corner]]
}

# ---- Area -----------------------------------------------------------------

set dbu   [[ord::get_db] getDbuPerMicron]
set block [ord::get_db_block]
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![string match sg13g2_fill_* [$master getName]]} {
        incr cells
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set summary [open $reports/6_final_summary.txt a]
puts $summary [format "area         cells %d  cell_area %.0f  srams %.0f  core %.0f  utilization %.2f%%" \
                   $cells $cell_area $macro_area $core_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
close $summary
puts [exec cat $reports/6_final_summary.txt]
