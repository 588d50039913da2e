# ==========================================================================
# handoff_check_netlist.tcl  Netlist, SPEF and timing model read back
# ==========================================================================

source flow/handoff_corners.tcl

set folder $env(HANDOFF_DIR)
set corner $env(HANDOFF_CORNER)
set failed 0

proc result {view file state text} {
    global folder failed
    set out [open $folder/check.txt a]
    puts $out [format "%-9s %-15s %-7s %-5s %s" $view $file sta $state $text]
    close $out
    if {$state ne "pass"} { set failed 1 }
}

# ---- Netlist --------------------------------------------------------------

foreach lib [dict get $corner_libs $corner] { read_liberty $lib }
read_verilog $folder/hdc.v
link_design hdc
set instances [llength [get_cells *]]
set ports [lsort [lmap port [get_ports *] { get_full_name $port }]]
result netlist hdc.v pass "linked at $corner, $instances instances, [llength $ports] ports"

# ---- Parasitics -----------------------------------------------------------

# Messages are caught to count them, and an error is raised again.
sta::redirect_string_begin
set code [catch {read_spef $folder/hdc_$corner.spef} message]
set text [sta::redirect_string_end]
if {$code} { error $message }
set warnings [regexp -all -line {^Warning} $text]
set unread [regexp -all -line {^Warning 1652: .* pin \S+:\d+ not found\.$} $text]
sta::redirect_string_begin
set code [catch {report_parasitic_annotation -report_unannotated} message]
set annotation [sta::redirect_string_end]
if {$code} { error $message }
regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
set bare {}
foreach line [split $annotation \n] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net eq ""} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads]} { lappend bare $name }
}
if {$warnings == 0 && $partial == 0 && ![llength $bare]} {
    result spef hdc_$corner.spef pass "every loaded net annotated"
} else {
    set text "$warnings warnings, $partial nets in part and [llength $bare] loaded nets without parasitics"
    # A node of a net that shares its name with an instance is taken for a
    # pin of that instance, and the line is dropped.
    if {$unread} {
        set shared 0
        foreach net [get_nets *] {
            if {[get_cells -quiet [get_full_name $net]] ne ""} { incr shared }
        }
        append text ", $unread node references not found, $shared nets named like an instance"
    }
    result spef hdc_$corner.spef fail $text
}

# ---- Timing model pins ----------------------------------------------------

read_liberty $folder/hdc_$corner.lib
set pins {}
foreach pin [get_lib_pins hdc_$corner/hdc/*] { dict set pins [get_name $pin] [get_property $pin direction] }
set mismatched {}
foreach port $ports {
    if {![dict exists $pins $port] || [dict get $pins $port] ne [get_property [get_ports $port] direction]} {
        lappend mismatched $port
    }
}
dict for {name direction} $pins {
    if {$name ni $ports && [lsearch -glob $ports "$name\\\[*"] < 0} { lappend mismatched $name }
}
if {![llength $mismatched]} {
    result liberty hdc_$corner.lib pass "[llength $ports] pins as the netlist's ports"
} else {
    result liberty hdc_$corner.lib fail "pins differ from the netlist at [join [lrange $mismatched 0 4] {, }]"
}

# ---- Port timing of the flat netlist --------------------------------------

set out [open $folder/work/ports_$corner.txt w]
dict for {port figures} [port_slacks] { puts $out "$port $figures" }
close $out

exit $failed
