# ==========================================================================
# gate_paths.tcl  Setup of clock gate enables and the loop's registers
# ==========================================================================

source flow/setup.tcl

# Placement times the planned gate lead as a pin latency, the clock tree
# stage its own tree. Only the slow libraries are read at either stage.
set stage $env(GATE_STAGE)
if {$stage eq "3_2_stitch"} {
    read_stage $stage
} elseif {$stage eq "4_cts"} {
    set ::clock_tree_built 1
    read_stage $stage
    set_propagated_clock [all_clocks]
} else {
    error "gate_paths: GATE_STAGE is 3_2_stitch or 4_cts, not $stage"
}
set_routing_layers -signal $signal_layers
estimate_parasitics -placement

set reports $build/reports
set block   [ord::get_db_block]

# ---- Clock gates ----------------------------------------------------------

set clock_gates {}
foreach cell $clock_gate_cells {
    lappend clock_gates {*}[get_cells -quiet -filter "ref_name == $cell" *]
}
if {![llength $clock_gates]} { error "gate_paths: no clock gate ($clock_gate_cells) at $stage" }
set gate_enables [get_pins -of_objects $clock_gates -filter "lib_pin_name == GATE"]
set gate_clocks  [get_pins -of_objects $clock_gates -filter "lib_pin_name == CLK"]
set gate_outputs [get_pins -of_objects $clock_gates -filter "lib_pin_name == GCLK"]

# ---- Gate lead at placement -----------------------------------------------

# GATE_LEAD (ns) replaces the planned lead for a trial run.
if {$stage eq "3_2_stitch"} {
    if {[info exists env(GATE_LEAD)] && $env(GATE_LEAD) ne ""} {
        set gate_lead $env(GATE_LEAD)
        set_clock_latency [expr {-$gate_lead}] $gate_clocks
        set_clock_latency 0 $gate_outputs
        set clocking "ideal clocks, clock gate lead $gate_lead ns from GATE_LEAD"
    } elseif {[info exists gate_lead]} {
        set clocking "ideal clocks, clock gate lead $gate_lead ns from $place_sdc"
    } else {
        error "gate_paths: $place_sdc sets no gate_lead"
    }
} else {
    if {[info exists env(GATE_LEAD)] && $env(GATE_LEAD) ne ""} { error "gate_paths: GATE_LEAD applies to 3_2_stitch only" }
    set clocking "propagated clocks"
}

# ---- Gate lead on the tree ------------------------------------------------

proc is_repeater {master} {
    global repeater
    if {![info exists repeater($master)]} {
        set cell [get_lib_cells $master]
        set repeater($master) [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}]
    }
    return $repeater($master)
}

proc pin_arrival {iterm} {
    get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise
}

# Per gate, the mean clock arrival at the registers below it less the
# arrival at its own clock pin, through the buffers and inverters of its tree.
if {$stage eq "4_cts"} {
    set rows {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $clock_gate_cells} continue
        set name [string map {\\ {}} [$inst getName]]
        set registers {}
        set levels 0
        set nets [list [[$inst findITerm GCLK] getNet]]
        while {[llength $nets]} {
            set below {}
            foreach net $nets {
                foreach iterm [$net getITerms] {
                    if {[$iterm getIoType] ne "INPUT"} continue
                    set load   [$iterm getInst]
                    set master [$load getMaster]
                    if {[$master getName] in $clock_gate_cells} {
                        error "gate_paths: $name clocks another gate, [$load getName]"
                    } elseif {[$master isSequential] || [$master isBlock]} {
                        lappend registers $iterm
                    } elseif {[is_repeater [$master getName]]} {
                        foreach output [$load getITerms] {
                            if {[$output isOutputSignal]} { lappend below [$output getNet] }
                        }
                    } else {
                        error "gate_paths: $name clocks [$load getName] ([$master getName]), neither register nor repeater"
                    }
                }
            }
            if {[llength $below]} { incr levels }
            set nets $below
        }
        if {![llength $registers]} { error "gate_paths: $name clocks no register" }

        set sum 0.0
        foreach register $registers { set sum [expr {$sum + [pin_arrival $register]}] }
        set mean  [expr {$sum / [llength $registers]}]
        set clock [pin_arrival [$inst findITerm CLK]]
        lappend rows [list $name [llength $registers] $levels $clock $mean [expr {$mean - $clock}]]
    }
    set rows [lsort -real -index 5 $rows]

    set table [open $reports/gate_lead_4_cts.txt w]
    puts $table [format "%-46s %9s %6s %8s %12s %7s" gate registers levels clock_ns registers_ns lead_ns]
    foreach row $rows { puts $table [format "%-46s %9d %6d %8.3f %12.3f %7.3f" {*}$row] }

    set leads [lmap row $rows { lindex $row 5 }]
    set count [llength $leads]
    set ranks [lmap percent {10 50 90} { lindex $leads [expr {int(round($percent / 100.0 * ($count - 1)))}] }]
    puts $table ""
    puts $table [format "gates %d  min %.3f  p10 %.3f  median %.3f  p90 %.3f  max %.3f  mean %.3f ns" $count \
                     [lindex $leads 0] {*}$ranks [lindex $leads end] [expr {[tcl::mathop::+ {*}$leads] / $count}]]
    puts $table ""
    puts $table [format "%6s %6s %12s %10s %10s" levels gates registers lead_min lead_max]
    foreach levels [lsort -integer -unique [lmap row $rows { lindex $row 2 }]] {
        set group [lsearch -all -inline -index 2 $rows $levels]
        set group_leads [lmap row $group { lindex $row 5 }]
        puts $table [format "%6d %6d %12.1f %10.3f %10.3f" $levels [llength $group] \
                         [expr {[tcl::mathop::+ {*}[lmap row $group { lindex $row 1 }]] / double([llength $group])}] \
                         [tcl::mathfunc::min {*}$group_leads] [tcl::mathfunc::max {*}$group_leads]]
    }
    close $table
}

# ---- Classes --------------------------------------------------------------

# The loop's classes end at the data pins of its widest registers.
set loop_classes {
    decide    {u_loop.u_decide.vlsnr_sum\[* u_loop.u_decide.value_low\[* u_loop.u_decide.value_high\[*}
    transform {u_loop.transform\[*}
    product   {u_loop.product_i\[* u_loop.product_q\[*}
}
set classes [list enable [llength $clock_gates] $gate_enables]
foreach {class patterns} $loop_classes {
    set cells {}
    foreach pattern $patterns {
        set found [get_cells -quiet $pattern]
        if {![llength $found]} { error "gate_paths: no register matches $pattern" }
        lappend cells {*}$found
    }
    set pins [get_pins -of_objects $cells -filter "lib_pin_name == D"]
    if {[llength $pins] != [llength $cells]} { error "gate_paths: $class has [llength $cells] cells and [llength $pins] D pins" }
    lappend classes $class [llength $cells] $pins
}

# ---- Setup ----------------------------------------------------------------

set table [open $reports/gate_paths_$stage.txt w]
puts $table "$stage, $clocking"
puts $table [format "%-10s %-6s %9s %9s %8s  %s" class corner endpoints setup_ns failing "worst endpoint"]
# Placement repairs slew and load but not setup, which the tree stage
# repairs, so the loop's classes may miss by up to gate_place_allowance
# there. Every enable, and every class on the tree, must be met.
set allowance 0.0
if {$stage eq "3_2_stitch" && [info exists gate_place_allowance]} { set allowance $gate_place_allowance }
puts $table "loop classes may miss by [format %.3f $allowance] ns at this stage; enables by none"

set misses {}
foreach {class size pins} $classes {
    set paths [find_timing_paths -to $pins -path_delay max -group_path_count 100000 -endpoint_path_count 1]
    if {![llength $paths]} { error "gate_paths: no timed path to $class" }
    set worst ""
    set failing 0
    foreach path $paths {
        set slack [get_property $path slack]
        if {$slack < 0} { incr failing }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set where [get_full_name [get_property $path endpoint]]
        }
    }
    puts $table [format "%-10s %-6s %4d/%-4d %9.3f %8d  %s" $class slow [llength $paths] $size $worst $failing $where]
    set floor [expr {$class eq "enable" ? 0.0 : -$allowance}]
    if {$worst < $floor} { lappend misses [format "%s %.3f ns at %d endpoints" $class $worst $failing] }
}
close $table

report_checks -to $gate_enables -path_delay max -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 3 > $reports/gate_paths_$stage.rpt
puts [exec cat $reports/gate_paths_$stage.txt]
if {$stage eq "4_cts"} { puts [exec sed -n {/^gates /,$p} $reports/gate_lead_4_cts.txt] }
if {[llength $misses]} { error "clock gate paths missed at $stage: [join $misses {, }]" }
