# ==========================================================================
# handoff_check_lef.tcl  LEF abstract read back against the timing model
# ==========================================================================

source flow/setup.tcl

set folder $env(HANDOFF_DIR)
set faults {}

# ---- Reading --------------------------------------------------------------

sta::redirect_string_begin
set code [catch {
    read_lef $tech_lef
    read_lef $folder/hdc.lef
} message]
set text [sta::redirect_string_end]
puts $text
if {$code} { lappend faults "read: $message" }
set warnings [regexp -all -line {^\[(WARNING|ERROR)} $text]
if {$warnings} { lappend faults "$warnings warnings" }

# The model is judged in sta. Here it gives the pin names, and its note on
# the two constant outputs, which have no timing group, is left out.
read_liberty $folder/hdc_typ.lib

set master [[ord::get_db] findMaster hdc]
if {$master eq "NULL"} { error "hdc.lef has no macro hdc" }
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
if {[$master getType] ne "BLOCK"} { lappend faults "class [$master getType]" }

# ---- Pins -----------------------------------------------------------------

set signals {}
set supplies {}
foreach mterm [$master getMTerms] {
    set layers {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] { dict incr layers [[$box getTechLayer] getName] }
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
        dict set supplies [$mterm getName] [list [$mterm getSigType] $layers]
    } else {
        dict set signals [$mterm getName] $layers
    }
}

foreach {name use} {VDD POWER VSS GROUND} {
    if {![dict exists $supplies $name]} {
        lappend faults "no supply pin $name"
        continue
    }
    lassign [dict get $supplies $name] kind layers
    if {$kind ne $use || [dict keys $layers] ne "TopMetal1"} {
        lappend faults "$name is $kind on [join [dict keys $layers] {, }]"
    }
}

set model {}
foreach pin [get_lib_pins hdc_typ/hdc/*] {
    set name [get_name $pin]
    if {[regexp {\[\d+\]$} $name] || ![llength [get_lib_pins -quiet hdc_typ/hdc/$name\[*\]]]} { lappend model $name }
}
set missing [lmap name $model { if {[dict exists $signals $name]} continue; set name }]
set extra [lmap name [dict keys $signals] { if {$name in $model} continue; set name }]
if {[llength $missing] || [llength $extra]} {
    lappend faults "pins differ from the model's: [join [lrange [concat $missing $extra] 0 4] {, }]"
}

# ---- Obstructions ---------------------------------------------------------

# Signals run on Metal1 to Metal5 and the grid on TopMetal1, and TopMetal2
# over the block belongs to the chip.
set blocked {}
foreach box [$master getObstructions] { dict incr blocked [[$box getTechLayer] getName] }
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    if {![dict exists $blocked $layer]} { lappend faults "no obstruction on $layer" }
}
set used [dict keys $blocked]
dict for {name layers} $signals { lappend used {*}[dict keys $layers] }
if {"TopMetal2" in $used} { lappend faults "shapes on TopMetal2" }

# ---- Result ---------------------------------------------------------------

set text [format "BLOCK %.2f x %.2f um, %d signal pins as the model's, VDD and VSS on TopMetal1, obstructions %s" \
              [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}] \
              [dict size $signals] [join [lmap {layer count} $blocked { string cat $layer " " $count }] {, }]]
set state pass
if {[llength $faults]} {
    set state fail
    set text [join $faults {; }]
}
set out [open $folder/check.txt a]
puts $out [format "%-9s %-15s %-7s %-5s %s" lef hdc.lef router $state $text]
close $out
exit [expr {$state ne "pass"}]
