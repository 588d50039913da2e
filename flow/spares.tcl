# ==========================================================================
# spares.tcl  Fixed clusters of spare gates and scan flops
# ==========================================================================

source flow/setup.tcl
read_stage 2_3_pdn

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$db getDbuPerMicron]

# ---- Free room ------------------------------------------------------------

set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient]]
}

set taken {}
foreach inst [sram_instances] {
    set box [$inst getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc row_at {x0 x1 y} {
    foreach row $::rows {
        lassign $row rx0 ry0 rx1 ry1 orient
        if {$ry0 == $y && $rx0 <= $x0 && $x1 <= $rx1} { return $row }
    }
    return {}
}

proc is_free {x0 y0 x1 y1} {
    foreach box $::taken {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} { return 0 }
    }
    return 1
}

# ---- Cluster --------------------------------------------------------------

# Gates in one row, the flop and the ties in the row above. Every gate input
# and the flop's D are tied low, so a spare holds still until it is wired
# in. The flop's reset is tied high and its scan pins are left to the
# stitch, so that it shifts in a chain like any other flop.
set row_height [[$db findMaster sg13g2_inv_1] getHeight]
set site       [um 0.48]

set tie_width  [[$db findMaster $spare_tie] getWidth]
set high_width [[$db findMaster $spare_high] getWidth]
set flop_width [[$db findMaster $spare_flop] getWidth]

set gate_width [dict create]
set tie_count  [dict create]
foreach kind $spare_kinds {
    set width  0
    set inputs 0
    foreach name [set $kind] {
        set master [$db findMaster $name]
        incr width [$master getWidth]
        foreach mterm [$master getMTerms] {
            if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} { incr inputs }
        }
    }
    dict set gate_width $kind $width
    dict set tie_count $kind [expr {($inputs + 1 + $tie_fanout - 1) / $tie_fanout}]
}

proc tie_inputs {cluster cells} {
    global block db spare_tie tie_fanout
    set count 0
    set net NULL
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
            if {[[$iterm getMTerm] getName] in {CLK SCD SCE RESET_B}} continue
            if {$count % $tie_fanout == 0} {
                set tie [odb::dbInst_create $block [$db findMaster $spare_tie] "${cluster}_tie[expr {$count / $tie_fanout}]"]
                set net [odb::dbNet_create $block "${cluster}_low[expr {$count / $tie_fanout}]"]
                [$tie findITerm L_LO] connect $net
                lappend ::ties $tie
            }
            $iterm connect $net
            incr count
        }
    }
}

proc place_row {cells x y orient} {
    foreach inst $cells {
        $inst setOrient $orient
        $inst setLocation $x $y
        incr x [[$inst getMaster] getWidth]
    }
}

# ---- Grid of clusters -----------------------------------------------------

set core     [$block getCoreArea]
set pitch    [um $spare_pitch]
set clk_core [[$block findBTerm clk_core] getNet]
set columns  [expr {int(ceil([$core dx] / double($pitch)))}]
set lines    [expr {int(ceil([$core dy] / double($pitch)))}]
set step_x   [expr {[$core dx] / $columns}]
set step_y   [expr {[$core dy] / $lines}]
set clusters 0
set flops    0
set spare_area 0.0

for {set j 0} {$j < $lines} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
        set kind      [spare_kind $i $j]
        set with_flop [spare_has_flop $i $j]
        set width [expr {max([dict get $gate_width $kind],
                             [dict get $tie_count $kind] * $tie_width + ($with_flop ? $flop_width + $high_width : 0))}]

        # Nearest free spot to the grid point, searched outwards row by row
        set cx [expr {[$core xMin] + round(($i + 0.5) * $step_x)}]
        set cy [expr {[$core yMin] + round(($j + 0.5) * $step_y)}]
        set spot {}
        for {set reach 0} {$reach < $pitch / 2 && $spot eq ""} {incr reach $row_height} {
            foreach dy [list $reach [expr {-$reach}]] {
                foreach dx [list 0 $reach [expr {-$reach}] [expr {2 * $reach}] [expr {-2 * $reach}]] {
                    set y [expr {[$core yMin] + (($cy + $dy - [$core yMin]) / $row_height) * $row_height}]
                    set x [expr {[$core xMin] + (($cx + $dx - $width / 2 - [$core xMin]) / $site) * $site}]
                    set lower [row_at $x [expr {$x + $width}] $y]
                    set upper [row_at $x [expr {$x + $width}] [expr {$y + $row_height}]]
                    if {$lower ne "" && $upper ne "" && [is_free $x $y [expr {$x + $width}] [expr {$y + 2 * $row_height}]]} {
                        set spot [list $x $y [lindex $lower 4] [lindex $upper 4]]
                        break
                    }
                }
                if {$spot ne ""} break
            }
        }
        if {$spot eq ""} continue
        lassign $spot x y lower_orient upper_orient

        set cluster "spare_${i}_${j}"
        set gates {}
        foreach name [set $kind] {
            lappend gates [odb::dbInst_create $block [$db findMaster $name] "${cluster}_[string map {sg13g2_ {}} $name]"]
        }
        set upper {}
        if {$with_flop} {
            set flop [odb::dbInst_create $block [$db findMaster $spare_flop] "${cluster}_flop"]
            [$flop findITerm CLK] connect $clk_core
            set high [odb::dbInst_create $block [$db findMaster $spare_high] "${cluster}_high"]
            set high_net [odb::dbNet_create $block "${cluster}_one"]
            [$high findITerm L_HI] connect $high_net
            [$flop findITerm RESET_B] connect $high_net
            lappend upper $flop $high
            incr flops
        }
        set ::ties {}
        tie_inputs $cluster [concat $gates $upper]
        place_row $gates $x $y $lower_orient
        place_row [concat $upper $::ties] $x [expr {$y + $row_height}] $upper_orient

        foreach inst [concat $gates $upper $::ties] {
            $inst setPlacementStatus FIRM
            $inst setDoNotTouch 1
            set box [$inst getBBox]
            set spare_area [expr {$spare_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
        }
        lappend taken [list $x $y [expr {$x + $width}] [expr {$y + 2 * $row_height}]]
        incr clusters
    }
}

global_connect

set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set area [expr {double([$box dx]) * [$box dy] / $dbu / $dbu}]
    if {[[$inst getMaster] isBlock]} {
        set sram_area [expr {$sram_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "floorplan utilization: %.2f%% (cells %.0f um2, SRAMs %.0f um2, core %.0f um2)" \
          [expr {100 * ($cell_area + $sram_area) / $core_area}] $cell_area $sram_area $core_area]
puts [format "spares: %d clusters, %d with a flop, %.0f um2, %.1f%% of the cell area" \
          $clusters $flops $spare_area [expr {100 * $spare_area / $cell_area}]]
if {$spare_area < $spare_share * $cell_area} { error "spare area under [expr {100 * $spare_share}]% of the cell area" }

write_stage 2_4_spares
