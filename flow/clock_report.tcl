# ==========================================================================
# clock_report.tcl  Clock insertion delay at port registers and SRAMs
# ==========================================================================

source flow/handoff_corners.tcl

set folder $env(HANDOFF_DIR)
set corner $env(CLOCK_CORNER)
set table  $env(CLOCK_TABLE)
set clocks {clk_core clk_axi}

set ::clock_tree_built 1
read_revision $folder $corner
read_sdc $sdc_func

# ---- Crossings ------------------------------------------------------------

# Worst slack between the two trees, with the derates of the functional
# constraints, bounds the skew that the chip may add between the clock ports.
set crossings {}
foreach {from to} {clk_core clk_axi clk_axi clk_core} {
    foreach delay {max min} {
        set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
                      -group_path_count 1]
        if {![llength $ends]} { error "no path from $from to $to at $corner" }
        dict set crossings "$from to $to" $delay [get_property [lindex $ends 0] slack]
    }
}

# ---- Sinks ----------------------------------------------------------------

unset_timing_derate

set srams [lmap inst [sram_instances] { $inst getName }]
proc instance_of {pin} { get_full_name [get_property $pin instance] }

# Registers and SRAMs of each tree, clock gates left out.
set sinks {}
foreach clock $clocks {
    foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [get_property $pin instance]
        set gate 0
        foreach out [get_pins -quiet -of_objects $cell -filter "direction == output"] {
            if {[get_property $out is_clock]} { set gate 1 }
        }
        if {$gate} continue
        set group [expr {[instance_of $pin] in $srams ? "SRAMs" : "all registers"}]
        dict lappend sinks [list $clock $group] $pin
    }
}

# Port registers capture an input or launch an output that has a delay
# against their clock. The resets, which have none, are left out.
set port_pins {}
foreach port [all_inputs] {
    if {[get_full_name $port] in $clocks} continue
    foreach end [find_timing_paths -from $port -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        set clock [get_property $end startpoint_clock]
        set pin [get_property $end endpoint_clock_pin]
        if {$clock eq "" || $pin eq "" || [instance_of $pin] in $srams} continue
        dict set port_pins [get_name [get_property $end endpoint_clock]] [get_full_name $pin] $pin
    }
}
foreach port [all_outputs] {
    foreach end [find_timing_paths -to $port -path_delay max -group_path_count 1000 -endpoint_path_count 1000 \
                     -unique_paths_to_endpoint] {
        set start [get_property $end startpoint]
        if {[get_property $start is_port] || [instance_of $start] in $srams} continue
        set pin [get_pins -of_objects [get_property $start instance] -filter is_register_clock]
        dict set port_pins [get_name [get_property $end startpoint_clock]] [get_full_name $pin] $pin
    }
}
dict for {clock pins} $port_pins { dict set sinks [list $clock "port registers"] [dict values $pins] }

# ---- Table ----------------------------------------------------------------

# Insertion delay is the rising edge's arrival at the clock pin, midway
# between early and late, which without derates are nearly the same.
proc insertion {pin} {
    expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}
}

set new [expr {![file exists $table]}]
set out [open $table a]
if {$new} {
    set odb [lindex [exec sha256sum $folder/work/6_final.odb] 0]
    puts $out "Clock insertion delay of hdc, in ns, written by flow/clock_report.tcl"
    puts $out "Layout: $folder/work/6_final.odb, sha256 [string range $odb 0 15]"
    puts $out "Parasitics: hdc_slow.spef (maximum RC), hdc_typ.spef, hdc_fast.spef (minimum RC) of the same folder"
    puts $out "Each corner is timed in a session of its own. Insertion delay is the rising edge's arrival at"
    puts $out "the clock pin, without the derates of the functional constraints. Rows axi-core give the clk_axi"
    puts $out "mean minus the clk_core mean, and crossing rows the worst slack between the trees, with derates."
    puts $out "Skew rows give how far the clk_axi port may lag or lead the clk_core port before a crossing fails."
    puts $out ""
    puts $out [format "%-6s %-9s %-15s %6s %8s %8s %8s" corner clock sinks count min mean max]
}
set means {}
foreach clock $clocks {
    foreach group {"port registers" SRAMs "all registers"} {
        if {![dict exists $sinks [list $clock $group]]} continue
        set times [lmap pin [dict get $sinks [list $clock $group]] { insertion $pin }]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        dict set means $group $clock $mean
        puts $out [format "%-6s %-9s %-15s %6d %8.3f %8.3f %8.3f" $corner $clock $group [llength $times] \
                       [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
    }
}
foreach group {"port registers" "all registers"} {
    puts $out [format "%-6s %-9s %-15s %6s %8s %+8.3f" $corner axi-core $group "" "" \
                   [expr {[dict get $means $group clk_axi] - [dict get $means $group clk_core]}]]
}
dict for {pair slacks} $crossings {
    puts $out [format "%-6s %-9s %-22s setup %+7.3f  hold %+7.3f" $corner crossing $pair \
                   [dict get $slacks max] [dict get $slacks min]]
}

# A later clk_axi edge takes from the hold of core-to-AXI paths and the
# setup of AXI-to-core paths, an earlier one from the other two.
set lag  [expr {min([dict get $crossings "clk_core to clk_axi" min], [dict get $crossings "clk_axi to clk_core" max])}]
set lead [expr {min([dict get $crossings "clk_core to clk_axi" max], [dict get $crossings "clk_axi to clk_core" min])}]
puts $out [format "%-6s %-9s %-22s lag   %7.3f  lead  %7.3f" $corner skew "clk_axi port" $lag $lead]
close $out
