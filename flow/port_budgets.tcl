# ==========================================================================
# port_budgets.tcl  Port budgets timed as the sign-off reads them
# ==========================================================================

# Reads the constraints again on the extracted parasitics, so that each
# port budget counts from the register that the sign-off picks on them, and
# then the parasitics again, since a load set after them is timed wrongly
# until they are read once more.
proc read_constraints_extracted {spef} {
    global sdc_func extraction rc_spread
    read_sdc $sdc_func
    if {$extraction ne "signoff"} {
        read_spef $spef
        return
    }
    foreach {corner scale} $rc_spread { read_spef -corner $corner [file rootname $spef]_$corner.spef }
}

# The sign-off's timer takes a reference pin's late arrival for setup and
# its early one for hold, with no reconvergence credit, where the router's
# timer takes the capture side. Each output delay with a reference pin is
# restated from the clock's edge, less that arrival at the slow corner for
# -max and at the fast one for -min. Setup at the fast corner and hold at
# the slow one would then count the other corner's arrival, so only the
# endpoint table is written after it.
proc restate_output_references {} {
    close [file tempfile file]
    write_sdc -digits 6 $file
    set handle [open $file]
    set text [read $handle]
    close $handle
    file delete $file
    if {[regexp -line {^create_clock .*-waveform} $text]} { error "restate_output_references: a clock with a -waveform" }
    set pattern {^set_output_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(max|min) -add_delay -reference_pin \[get_pins \{(.+)\}\] \[get_ports \{(.+)\}\]$}
    set found [regexp -all -inline -line $pattern $text]
    if {[llength $found] / 6 != [regexp -all -line {^set_output_delay .*-reference_pin} $text]} {
        error "restate_output_references: an output delay with a reference pin in a form not read here"
    }
    set budgets {}
    foreach {line value clock side pin port} $found {
        set corner [dict get {max slow min fast} $side]
        with_output_to_variable arrivals { report_arrival -scene $corner -digits 6 [get_pins $pin] }
        if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $arrivals -> early late]} {
            error "restate_output_references: no rising $clock arrival at $pin"
        }
        dict lappend budgets $port [list $clock $side [expr {$value - ($side eq "max" ? $late : $early)}]]
    }
    dict for {port delays} $budgets {
        foreach clock [lsort -unique [lmap delay $delays { lindex $delay 0 }]] { unset_output_delay -clock $clock [get_ports $port] }
        foreach delay $delays {
            lassign $delay clock side value
            set_output_delay -clock $clock -$side -add_delay $value [get_ports $port]
        }
    }
    return [dict size $budgets]
}
