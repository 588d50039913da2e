# ==========================================================================
# report.tcl  Placed timing at the slow corner, per clock
# ==========================================================================

source flow/setup.tcl
read_stage 3_2_stitch

set reports $build/reports
file mkdir $reports

set_routing_layers -signal $signal_layers
estimate_parasitics -placement

# ---- Slack by clock -------------------------------------------------------

proc group_slack {group delay} {
    set ends [find_timing_paths -path_group $group -path_delay $delay \
                  -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
    set worst ""
    set total 0.0
    foreach end $ends {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
        if {$slack < 0} { set total [expr {$total + $slack}] }
    }
    list $worst $total [llength $ends]
}

set summary [open $reports/place_summary.txt w]
foreach clock [lsort [lmap clock [all_clocks] { get_full_name $clock }]] {
    lassign [group_slack $clock max] wns tns ends
    lassign [group_slack $clock min] hold hold_tns hold_ends
    puts $summary [format "%-10s setup_wns %8.3f  setup_tns %10.3f  hold_wns %8.3f  endpoints %d" \
                       $clock $wns $tns $hold $ends]
}
puts $summary [format "%-10s setup_wns %8.3f  setup_tns %10.3f  hold_wns %8.3f" all \
                   [sta::time_sta_ui [sta::worst_slack_cmd max]] \
                   [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
                   [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $summary

# ---- Worst paths ----------------------------------------------------------

set paths $reports/place_paths.rpt
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 3 > $paths
foreach clock [lsort [lmap clock [all_clocks] { get_full_name $clock }]] {
    report_checks -path_delay max -path_group $clock -group_path_count 20 -format end -digits 3 >> $paths
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt

# ---- Area -----------------------------------------------------------------

set dbu   [[ord::get_db] getDbuPerMicron]
set block [ord::get_db_block]
set cells 0.0
set srams 0.0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set area [expr {double([$box dx]) * [$box dy] / $dbu / $dbu}]
    if {[[$inst getMaster] isBlock]} { set srams [expr {$srams + $area}] } else { set cells [expr {$cells + $area}] }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set summary [open $reports/place_summary.txt a]
puts $summary [format "area       cells %.0f  srams %.0f  core %.0f  utilization %.2f%%" \
                   $cells $srams $core_area [expr {100 * ($cells + $srams) / $core_area}]]
close $summary

# ---- Static drop ----------------------------------------------------------

# An estimate at the timer's default activity and the slow corner's supply;
# sign-off judges the drop at the workload's activity.
set_pdnsim_net_voltage -net VDD -voltage 1.08
set_pdnsim_net_voltage -net VSS -voltage 0.0
set summary [open $reports/place_summary.txt a]
foreach net {VDD VSS} {
    analyze_power_grid -net $net -voltage_file $reports/ir_$net.csv
    set worst 0.0
    set file [open $reports/ir_$net.csv]
    gets $file
    while {[gets $file line] >= 0} {
        set volts [lindex [split $line ,] end]
        set drop [expr {$net eq "VDD" ? 1.08 - $volts : $volts}]
        if {$drop > $worst} { set worst $drop }
    }
    close $file
    puts $summary [format "ir_%-7s worst %.1f mV  %.2f%% of 1.08 V" $net [expr {1000 * $worst}] [expr {100 * $worst / 1.08}]]
}
close $summary

puts [exec cat $reports/place_summary.txt]
