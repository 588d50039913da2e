# ==========================================================================
# macros_d0.tcl  Two SRAM rows of mixed heights, pin channels
# ==========================================================================

set core   [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_w [expr {[$core dx] / double($dbu)}]
set core_h [expr {[$core dy] / double($dbu)}]
set top    [expr {$core_y + $core_h}]

proc blockage {x0 y0 x1 y1} {
    odb::dbBlockage_create [ord::get_db_block] [um $x0] [um $y0] [um $x1] [um $y1]
}

# ---- Placement ------------------------------------------------------------

# Each row stands on its core edge, west to east with equal gaps, and keeps
# the stretch that macro_reserve names free at its east end for the pins.
set macro_boxes {}
foreach {row names orient} $macro_rows {
    set members {}
    foreach name $names {
        set found [lmap inst [sram_instances] {
            if {[string match "$name\[./\]*" [$inst getName]]} { set inst } else continue
        }]
        if {[llength $found] != 1} { error "SRAM $name: found [llength $found] macros" }
        lappend members [lindex $found 0]
    }
    set widths [lmap inst $members { expr {[[$inst getMaster] getWidth] / double($dbu)} }]
    set reserve [expr {[dict exists $macro_reserve $row] ? [dict get $macro_reserve $row] : 0.0}]
    set gap [expr {($core_w - $reserve - [tcl::mathop::+ {*}$widths]) / ([llength $members] + 1)}]
    if {$gap < $min_gap} { error "SRAM row $row: gaps of [format %.2f $gap] um" }
    set x [expr {$core_x + $gap}]
    foreach inst $members width $widths {
        set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
        set y [expr {$row eq "north" ? $top - $height : $core_y}]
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
        set x [expr {$x1 + $gap}]
    }
}

foreach box $macro_boxes {
    puts [format "macro row %-6s %s at (%.2f, %.2f) to (%.2f, %.2f)" {*}$box]
}

# ---- Wells beside the 512-word SRAMs ---------------------------------------

# These macros' n-well also reaches their east edge, where the nearest
# cells' n-wells would stand 1.68 um away, under the 1.8 um of rule NW.b1.
foreach inst [sram_instances] {
    if {[lsearch -exact $well_keepout_east [lindex [split [$inst getName] .] 0]] < 0} continue
    set box [$inst getBBox]
    set x1 [expr {[$box xMax] / double($dbu)}]
    set y0 [expr {[$box yMin] / double($dbu)}]
    set y1 [expr {[$box yMax] / double($dbu)}]
    blockage $x1 [expr {$y0 - $well_keepout}] [expr {$x1 + $well_keepout}] [expr {$y1 + $well_keepout}]
}

# ---- Rows -----------------------------------------------------------------

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
