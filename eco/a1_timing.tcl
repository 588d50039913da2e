# ==========================================================================
# a1_timing.tcl  Slack of A1's changed paths at each corner
# ==========================================================================

source flow/setup.tcl
set ::clock_tree_built 1

# Parasitics come from a sign-off run, one SPEF for each of its corners.
set parasitics $env(ECO_PARASITICS)
set corners {
    slow  slow_1p08V_125C  slow_1p08V_125C
    typ   typ_1p20V_25C    typ_1p20V_25C
    fast  fast_1p32V_m40C  fast_1p32V_m55C
}

set names [lmap {corner cells srams} $corners { set corner }]

# ---- Views ----------------------------------------------------------------

define_corners {*}$names
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs { read_lef $lef }
foreach {corner cells srams} $corners {
    read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$cells.lib
    foreach size $sram_sizes {
        read_liberty -corner $corner $sram_dir/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_$srams.lib
    }
}
read_db $build/6_final.odb
read_sdc $sdc_func
foreach {corner cells srams} $corners {
    read_spef -corner $corner $parasitics/$cells.spef
}

# ---- Changed paths --------------------------------------------------------

# Each group is named by the new nets that its paths cross.
set groups {
    "(a) accepted-phase enables"  a1_accept_load*
    "(b) DEC_CHANGED next state"  a1_dec_changed_next
    "(b) read-data bit 4"         a1_read_data_4
}

set report [open $build/reports/a1_paths.txt w]
puts $report [format "%-30s %-5s %9s %9s  %s" group corner setup_ns hold_ns "worst setup path"]
foreach {group nets} $groups {
    foreach corner $names {
        set slacks {}
        foreach delay {max min} {
            set path [find_timing_paths -through [get_nets $nets] -path_delay $delay -corner $corner]
            if {![llength $path]} { error "$group: no $delay path at $corner" }
            lappend slacks [get_property $path slack]
            if {$delay eq "max"} {
                set ends "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
            }
        }
        puts $report [format "%-30s %-5s %9.3f %9.3f  %s" $group $corner {*}$slacks $ends]
    }
}
close $report
puts [exec cat $build/reports/a1_paths.txt]
