# ==========================================================================
# c1_timing.tcl  Slack of C1's changed paths at one corner
# ==========================================================================

source flow/setup.tcl
set ::clock_tree_built 1

# The flow's own parasitics of C1's final layout, extracted by the
# sign-off's method, with the capacitance spread of the corner. Each corner
# is timed in a session of its own, with only its libraries loaded.
set corner $env(ECO_CORNER)
set corner_views {
    slow  slow_1p08V_125C  slow_1p08V_125C
    fast  fast_1p32V_m40C  fast_1p32V_m55C
}
set found 0
foreach {name cell_view sram_view} $corner_views {
    if {$name eq $corner} { set cells $cell_view; set srams $sram_view; set found 1 }
}
if {!$found} { error "unknown corner $corner" }

# ---- Views ----------------------------------------------------------------

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs { read_lef $lef }
read_liberty $platform/lib/sg13g2_stdcell_$cells.lib
foreach size $sram_sizes {
    read_liberty $sram_dir/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_$srams.lib
}
read_db $build/6_final.odb
read_sdc $sdc_func
read_spef $build/6_final_$corner.spef

# ---- Changed paths --------------------------------------------------------

# Each group is named by the new nets that its paths cross, or by the pins
# that they end at.
set groups {
    "(a) compare to PLS_CHANGED"      -through c1_pls_changed_next
    "(a) STATUS read, read data 5"    -through c1_read_data_5_status
    "(b) IRQ_EN [5:4] write"          -through c1_irq_enable_*_next
    "(b) IRQ_EN read, read data 4, 5" -through {c1_read_data_4 c1_read_data_5}
    "(b) irq"                         -through c1_irq_next
    "(b) AXI reset of IRQ_EN [5:4]"   -to      {spare_25_14_flop/RESET_B spare_27_14_flop/RESET_B}
}

set report [open $build/reports/c1_paths_$corner.txt w]
foreach {group side names} $groups {
    set points [expr {$side eq "-to" ? [get_pins $names] : [get_nets $names]}]
    set slacks {}
    foreach delay {max min} {
        set path [find_timing_paths $side $points -path_delay $delay]
        if {![llength $path]} { error "$group: no $delay path at $corner" }
        lappend slacks [get_property $path slack]
        if {$delay eq "max"} {
            set ends "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
        }
    }
    puts $report [format "%-34s %-5s %9.3f %9.3f  %s" $group $corner {*}$slacks $ends]
}
close $report
