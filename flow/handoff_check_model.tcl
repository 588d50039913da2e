# ==========================================================================
# handoff_check_model.tcl  Timing model against the flat netlist's ports
# ==========================================================================

source flow/handoff_corners.tcl

set folder $env(HANDOFF_DIR)
set corner $env(HANDOFF_CORNER)

# A model may give a port up to 50 ps less slack than the netlist, from its
# tables, but hardly more, since the top would then see too much slack.
set pessimism 0.050
set optimism  0.005

# ---- Model in a shell -----------------------------------------------------

read_liberty $folder/hdc_$corner.lib

set bits {}
set directions {}
foreach pin [get_lib_pins hdc_$corner/hdc/*] {
    set name [get_name $pin]
    if {[regexp {^(.*)\[(\d+)\]$} $name -> bus index]} {
        dict lappend bits $bus $index
    } else {
        dict set directions $name [get_property $pin direction]
    }
}
set declarations {}
set connections {}
dict for {name direction} $directions {
    set range ""
    if {[dict exists $bits $name]} {
        set indices [lsort -integer [dict get $bits $name]]
        set range "\[[lindex $indices end]:[lindex $indices 0]\] "
    }
    lappend declarations "  $direction $range$name;"
    lappend connections ".$name\($name\)"
}
set shell [open $folder/work/hdc_shell_$corner.v w]
puts $shell "module hdc_shell ([join [dict keys $directions] {, }]);"
puts $shell [join $declarations \n]
puts $shell "  hdc u_hdc ([join $connections {, }]);"
puts $shell "endmodule"
close $shell

read_verilog $folder/work/hdc_shell_$corner.v
link_design hdc_shell

# ---- Comparison -----------------------------------------------------------

set flat {}
set in [open $folder/work/ports_$corner.txt]
while {[gets $in line] >= 0} { dict set flat [lindex $line 0] [lrange $line 1 2] }
close $in

set compared 0
set low 0.0
set high 0.0
set low_port ""
set high_port ""
set outside {}
set one_sided {}
dict for {port figures} [port_slacks] {
    foreach model $figures netlist [dict get $flat $port] {
        if {$model eq "INF" && $netlist eq "INF"} continue
        if {"INF" in [list $model $netlist]} {
            lappend one_sided $port
            continue
        }
        incr compared
        set gap [expr {$model - $netlist}]
        if {$gap < $low} { lassign [list $gap $port] low low_port }
        if {$gap > $high} { lassign [list $gap $port] high high_port }
        if {$gap < -$pessimism || $gap > $optimism} { lappend outside $port }
    }
}

set text [format "%d port slacks at %s, model minus netlist %.4f ns (%s) to %+.4f ns (%s)" \
              $compared $corner $low $low_port $high $high_port]
set state pass
if {[llength $outside] || [llength $one_sided] || !$compared} {
    set state fail
    append text [format ", %d outside -%.3f to +%.3f ns, %d timed in one view only" \
                     [llength $outside] $pessimism $optimism [llength [lsort -unique $one_sided]]]
}
set out [open $folder/check.txt a]
puts $out [format "%-9s %-15s %-7s %-5s %s" liberty hdc_$corner.lib sta $state $text]
close $out
exit [expr {$state ne "pass"}]
