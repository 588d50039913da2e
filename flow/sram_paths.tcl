# ==========================================================================
# sram_paths.tcl  Setup and hold of every SRAM read and input path
# ==========================================================================

source flow/setup.tcl

# Placed stages time the planned lead as a pin latency, later ones the tree
set stage $env(SRAM_STAGE)
if {$stage in {3_2_stitch}} {
    read_stage $stage
    set corners {default}
} else {
    set ::clock_tree_built 1
    read_stage_corners $stage
    set_propagated_clock [all_clocks]
    set corners {slow fast}
}
set_routing_layers -signal $signal_layers
if {$stage in {3_2_stitch 4_cts}} {
    estimate_parasitics -placement
} else {
    estimate_parasitics -global_routing
}

set reports $build/reports
set table [open $reports/sram_paths_$stage.txt w]
puts $table [format "%-16s %-7s %-5s %9s %9s  %s" sram path corner setup_ns hold_ns "worst setup endpoint"]

proc worst {paths} {
    set slack ""
    set where ""
    foreach path $paths {
        set value [get_property $path slack]
        if {$slack eq "" || $value < $slack} {
            set slack $value
            set where [get_full_name [get_property $path endpoint]]
        }
    }
    list $slack $where
}

# Placement holds no hold repair yet, so its hold is left out of the gate
set misses {}
foreach sram [sram_instances] {
    set name [$sram getName]
    set outputs [get_pins $name/A_DOUT*]
    set inputs  [get_pins [lmap pin {A_ADDR* A_DIN* A_MEN A_WEN A_REN} { string cat $name/ $pin }]]
    foreach corner $corners {
        lassign [worst [find_timing_paths -through $outputs -path_delay max -corner $corner \
                            -group_path_count 10000 -endpoint_path_count 1]] read_setup read_end
        lassign [worst [find_timing_paths -to $inputs -path_delay max -corner $corner \
                            -group_path_count 10000 -endpoint_path_count 1]] input_setup input_end
        lassign [worst [find_timing_paths -to $inputs -path_delay min -corner $corner \
                            -group_path_count 10000 -endpoint_path_count 1]] input_hold
        puts $table [format "%-16s %-7s %-5s %9.3f %9s  %s" $name read $corner $read_setup - $read_end]
        puts $table [format "%-16s %-7s %-5s %9.3f %9.3f  %s" $name input $corner $input_setup $input_hold $input_end]
        foreach {what slack} [list "read setup" $read_setup "input setup" $input_setup "input hold" $input_hold] {
            if {$what eq "input hold" && $stage eq "3_2_stitch"} continue
            if {$slack < 0} { lappend misses [format "%s %s %s %.3f ns" $name $corner $what $slack] }
        }
    }
}
close $table

report_checks -through [get_pins */A_DOUT*] -path_delay max -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew capacitance} -digits 3 > $reports/sram_paths_$stage.rpt
puts [exec cat $reports/sram_paths_$stage.txt]
if {[llength $misses]} { error "SRAM paths missed at $stage: [join $misses {, }]" }
