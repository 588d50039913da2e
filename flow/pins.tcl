# ==========================================================================
# pins.tcl  Ports by edge, clear of the SRAMs on the edge rows
# ==========================================================================

# Widest stretch of an edge that no SRAM of the given row covers.
proc open_stretch {boxes row from to} {
    set edges [list $from]
    foreach box [lsort -real -index 2 [lsearch -all -inline -index 0 $boxes $row]] {
        lappend edges [lindex $box 2] [lindex $box 4]
    }
    lappend edges $to
    set best {0 0}
    foreach {begin end} $edges {
        if {$end - $begin > [lindex $best 1] - [lindex $best 0]} { set best [list $begin $end] }
    }
    return $best
}

set die_x1 [expr {[[$block getDieArea] xMax] / double($dbu)}]
set stretch [dict create \
    top    [open_stretch $macro_boxes north 0 $die_x1] \
    bottom [open_stretch $macro_boxes south 0 $die_x1]]

foreach {side patterns} $pin_sides {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
    }
    if {[dict exists $stretch $side]} {
        lassign [dict get $stretch $side] begin end
        set region [format "%s:%.2f-%.2f" $side [expr {$begin + 5}] [expr {$end - 5}]]
    } else {
        set region $side:*
    }
    set_io_pin_constraint -pin_names $names -region $region
    puts "pins: [llength $names] on $region"
}

place_pins -hor_layers $pin_layer_hor -ver_layers $pin_layer_ver -corner_avoidance 20 -min_distance 2 -min_distance_in_tracks
