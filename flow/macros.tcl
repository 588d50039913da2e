# ==========================================================================
# macros.tcl  SRAM rows, pin channels and gap blockages
# ==========================================================================

set core   [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_w [expr {[$core dx] / double($dbu)}]
set core_h [expr {[$core dy] / double($dbu)}]
set top    [expr {$core_y + $core_h}]

proc row_members {names} {
    set members {}
    foreach name $names {
        foreach inst [sram_instances] {
            if {[string match "$name\[./\]*" [$inst getName]]} { lappend members $inst }
        }
    }
    if {[llength $members] != [llength $names]} {
        error "SRAM row {$names}: found [llength $members] macros"
    }
    return $members
}

proc blockage {x0 y0 x1 y1} {
    odb::dbBlockage_create [ord::get_db_block] [um $x0] [um $y0] [um $x1] [um $y1]
}

# ---- Row heights ----------------------------------------------------------

# The north and south rows stand on the core's edges. The middle row splits
# what is left so that both bands keep the same room beside their channels:
# the loop band has one channel and the payload band two.
set height [expr {[[[lindex [sram_instances] 0] getMaster] getHeight] / double($dbu)}]
set free   [expr {$core_h - 3 * $height - 3 * $channel}]
set row_y [dict create \
    north  [expr {$top - $height}] \
    middle [expr {$core_y + [snap [expr {$top - $height - $channel - $free / 2 - $height - $core_y}] $row_height]}] \
    south  $core_y]

# ---- Placement ------------------------------------------------------------

set macro_boxes {}
foreach {row names orient} $macro_rows {
    set members [row_members $names]
    set widths  [lmap inst $members { expr {[[$inst getMaster] getWidth] / double($dbu)} }]
    set gap     [expr {($core_w - [tcl::mathop::+ {*}$widths]) / ([llength $members] + 1)}]
    set y       [dict get $row_y $row]
    set x       [expr {$core_x + $gap}]
    set previous {}
    foreach inst $members width $widths {
        set x0 [snap $x 0.48]
        $inst setOrient $orient
        $inst setLocation [um $x0] [um $y]
        $inst setPlacementStatus FIRM
        set x1 [expr {$x0 + $width}]
        lappend macro_boxes [list $row $orient $x0 $y $x1 [expr {$y + $height}]]

        # Channel in front of the pins, which face south at R0 and north at MX
        if {$orient eq "R0"} {
            blockage $x0 [expr {$y - $channel}] $x1 $y
        } else {
            blockage $x0 [expr {$y + $height}] $x1 [expr {$y + $height + $channel}]
        }

        # The middle row's gaps carry the wiring between the two bands
        if {$row eq "middle" && $previous ne ""} {
            blockage $previous [expr {$y - $channel}] $x0 [expr {$y + $height}]
        }
        set previous $x1
        set x [expr {$x1 + $gap}]
    }
}

foreach box $macro_boxes {
    puts [format "macro row %-6s %s at (%.2f, %.2f) to (%.2f, %.2f)" {*}$box]
}

# ---- Rows -----------------------------------------------------------------

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
