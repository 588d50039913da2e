# ==========================================================================
# gated_paths.tcl  Paths between gated and free registers, final layout
# ==========================================================================

source flow/setup.tcl
set ::clock_tree_built 1

# Each corner is timed in a session of its own, with only its libraries
# loaded, on the flow's parasitics of that corner.
set corner $env(GATE_CORNER)
set corner_views {
    slow  slow_1p08V_125C  slow_1p08V_125C
    fast  fast_1p32V_m40C  fast_1p32V_m55C
}
set found 0
foreach {name cell_view sram_view} $corner_views {
    if {$name eq $corner} { set cells $cell_view; set srams $sram_view; set found 1 }
}
if {!$found} { error "gated_paths: GATE_CORNER is slow or fast, not $corner" }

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
if {[info exists env(FLOW_TIMER_SETTINGS)] && $env(FLOW_TIMER_SETTINGS) ne ""} { source $env(FLOW_TIMER_SETTINGS) }
read_spef $build/6_final_$corner.spef

# ---- Gated and free registers ---------------------------------------------

proc is_repeater {master} {
    global repeater
    if {![info exists repeater($master)]} {
        set cell [get_lib_cells $master]
        set repeater($master) [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}]
    }
    return $repeater($master)
}

# A clock net is gated where its tree reaches a clock gate's output before a
# clock port, and free where it reaches the port alone.
proc clock_kind {net} {
    global kind_of clock_gate_cells
    set name [$net getName]
    if {[info exists kind_of($name)]} { return $kind_of($name) }
    set kind ""
    if {[llength [$net getBTerms]]} { set kind free }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set master [[$driver getMaster] getName]
        if {$master in $clock_gate_cells} {
            set kind gated
        } elseif {[is_repeater $master]} {
            foreach input [$driver getITerms] {
                if {[$input isInputSignal]} { set kind [clock_kind [$input getNet]] }
            }
        } else {
            error "gated_paths: clock net $name is driven by [$driver getName] ($master)"
        }
    }
    if {$kind eq ""} { error "gated_paths: clock net $name reaches neither a clock port nor a clock gate" }
    set kind_of($name) $kind
}

set registers {gated {} free {}}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [$master getName] in $clock_gate_cells} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} { error "gated_paths: register [$inst getName] has no clock net" }
    dict lappend registers [clock_kind [$clock getNet]] [$inst getName]
}
foreach kind {gated free} {
    if {![llength [dict get $registers $kind]]} { error "gated_paths: no $kind register" }
    set cells [get_cells [dict get $registers $kind]]
    set clock_pins($kind) [get_pins -of_objects $cells -filter "lib_pin_name == CLK"]
    set data_pins($kind)  [get_pins -of_objects $cells -filter "lib_pin_name == D || lib_pin_name == RESET_B"]
}

set clock_gates {}
foreach cell $clock_gate_cells {
    lappend clock_gates {*}[get_cells -quiet -filter "ref_name == $cell" *]
}
if {![llength $clock_gates]} { error "gated_paths: no clock gate ($clock_gate_cells)" }
set gate_enables [get_pins -of_objects $clock_gates -filter "lib_pin_name == GATE"]

# ---- Classes --------------------------------------------------------------

# Register classes end at the data and reset pins. The scan inputs carry
# the shift path, which the shift constraints time.
set classes [list \
    gated->free  [list -from $clock_pins(gated) -to $data_pins(free)] \
    free->gated  [list -from $clock_pins(free)  -to $data_pins(gated)] \
    gated->gated [list -from $clock_pins(gated) -to $data_pins(gated)] \
    free->free   [list -from $clock_pins(free)  -to $data_pins(free)] \
    enable       [list -to $gate_enables]]

set table [open $build/reports/gate_crossings_$corner.txt w]
puts $table [format "registers gated %d, free %d; clock gates %d" [llength [dict get $registers gated]] \
                 [llength [dict get $registers free]] [llength $clock_gates]]
puts $table [format "%-13s %-6s %9s %8s %9s %8s  %s" class corner setup_ns failing hold_ns failing \
                 "worst setup path | worst hold path"]
set misses {}
foreach {class points} $classes {
    set row [list $class $corner]
    set ends {}
    foreach delay {max min} {
        set paths [find_timing_paths {*}$points -path_delay $delay -group_path_count 100000 -endpoint_path_count 1]
        if {![llength $paths]} { error "gated_paths: no $delay path in class $class at $corner" }
        set worst ""
        set failing 0
        foreach path $paths {
            set slack [get_property $path slack]
            if {$slack < 0} { incr failing }
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
                set where "[get_full_name [get_property $path startpoint]] > [get_full_name [get_property $path endpoint]]"
            }
        }
        lappend row [format %.3f $worst] $failing
        lappend ends $where
        if {$worst < 0} { lappend misses [format "%s %s %.3f ns at %d endpoints" $class $delay $worst $failing] }
    }
    puts $table [format "%-13s %-6s %9s %8s %9s %8s  %s" {*}$row [join $ends " | "]]
}
close $table

puts [exec cat $build/reports/gate_crossings_$corner.txt]
if {[llength $misses]} { error "gated and free register paths missed at $corner: [join $misses {, }]" }
