# ==========================================================================
# metal_fill.tcl  Metal fill on a copy of a final database
# ==========================================================================

set fill_dir [file normalize $env(FILL_DIR)]
set start    [file normalize $env(FILL_START)]
if {$fill_dir eq [file dirname $start]} {
    error "FILL_DIR is the folder of FILL_START; give the fill a folder of its own"
}
file mkdir $fill_dir

set env(FLOW_BUILD) $fill_dir
if {![info exists env(FLOW_SETTINGS)]} { set env(FLOW_SETTINGS) flow/setup_c0.tcl }
source flow/setup.tcl

# FILL_RULES overrides the platform's rules, e.g. flow/fill_dense.json to reach the kit's 35% density floor
set rules       $platform/fill.json
if {[info exists env(FILL_RULES)] && $env(FILL_RULES) ne ""} { set rules [file normalize $env(FILL_RULES)] }
set fill_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}

# ---- Database -------------------------------------------------------------

read_libraries
read_db $start
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
if {[llength [$block getFills]]} { error "$start already holds metal fill" }
set nets [llength [$block getNets]]

# ---- Fill -----------------------------------------------------------------

density_fill -rules $rules

# The platform's rules fill TopMetal2 as well, which lies above the layers
# studied here, so that fill is taken out again.
set added   {}
set removed 0
foreach fill [$block getFills] {
    set layer [[$fill getTechLayer] getName]
    if {$layer in $fill_layers} {
        dict incr added $layer
    } else {
        odb::dbFill_destroy $fill
        incr removed
    }
}
puts "fill shapes kept: $added; taken out above TopMetal1: $removed"

# ---- Shapes by layer ------------------------------------------------------

foreach layer $fill_layers {
    set metal($layer)   {}
    set blocked($layer) {}
    set filled($layer)  {}
}

proc add_shape {list layer xl yl xh yh} {
    upvar #0 ${list}($layer) shapes
    if {[info exists shapes]} { lappend shapes [odb::newSetFromRect $xl $yl $xh $yh] }
}

foreach fill [$block getFills] {
    set rect [$fill getRect]
    add_shape filled [[$fill getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
}

# Routed wires and the metal of their vias
set shape [odb::dbShape]
set walk  [odb::dbWireShapeItr]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $walk begin $wire
    while {[$walk next $shape]} {
        if {![$shape isVia]} {
            add_shape metal [[$shape getTechLayer] getName] \
                [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
            continue
        }
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        lassign [$shape getViaXY] x y
        foreach box [$via getBoxes] {
            add_shape metal [[$box getTechLayer] getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]
        }
    }
}

# Supply rails, stripes and their vias
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            set boxes [expr {[$sbox isVia] ? [$sbox getViaBoxes] : [list $sbox]}]
            foreach box $boxes {
                add_shape metal [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
}

# Pins and obstructions of the cells. An SRAM's obstruction stands for
# metal that the database does not hold, so it is kept apart and left out
# of the area that the densities are taken over.
set rect [odb::Rect 0 0 0 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {![info exists master_shapes($name)]} {
        set boxes {}
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] { lappend boxes {*}[lmap box [$mpin getGeometry] { list metal $box }] }
        }
        set kind [expr {[$master isBlock] ? "blocked" : "metal"}]
        lappend boxes {*}[lmap box [$master getObstructions] { list $kind $box }]
        set master_shapes($name) {}
        foreach item $boxes {
            lassign $item kind box
            if {[$box getTechLayer] eq "NULL"} continue
            lappend master_shapes($name) $kind [[$box getTechLayer] getName] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
    }
    set transform [$inst getTransform]
    foreach {kind layer xl yl xh yh} $master_shapes($name) {
        if {$layer ni $fill_layers} continue
        $rect init $xl $yl $xh $yh
        $transform apply $rect
        add_shape $kind $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
    }
}

# ---- Checks and densities -------------------------------------------------

proc set_area {set} {
    set area 0.0
    foreach rect [odb::getRectangles $set] { set area [expr {$area + double([$rect dx]) * [$rect dy]}] }
    return $area
}

proc union {shapes} {
    if {![llength $shapes]} { return [odb::newSetFromRect 0 0 0 0] }
    odb::orSets $shapes
}

set rules_text [read [set channel [open $rules]]][close $channel]
set core     [$block getCoreArea]
set core_set [odb::newSetFromRect [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set core_um2 [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set report [open $fill_dir/fill_report.txt w]
puts $report "start     $start"
puts $report "rules     $rules"
puts $report [format "core      %.0f um2" $core_um2]
puts $report "shapes    [llength [$block getFills]] (TopMetal2 fill taken out: $removed)"
puts $report ""
puts $report "Areas are over the core less the SRAMs' obstructions on the layer (open). Fill touching"
puts $report "other metal must be zero; near is fill closer than the rules' space to other metal."
puts $report ""
puts $report [format "%-10s %8s %10s %10s %10s %10s %8s %8s %10s %10s" \
                  layer fills fill_um2 metal_um2 blocked_um2 open_um2 before_% after_% touching near]
set faults {}
foreach layer $fill_layers {
    set space 0.0
    if {[set at [string first "\"$layer\"" $rules_text]] >= 0} {
        regexp -start $at {"space_to_non_fill"\s*:\s*([0-9.]+)} $rules_text -> space
    }
    set fill_set    [union $filled($layer)]
    set blocked_set [odb::andSet [union $blocked($layer)] $core_set]
    set open_set    [odb::subtractSet $core_set $blocked_set]
    set all_metal   [union $metal($layer)]
    set metal_set   [odb::andSet $all_metal $open_set]
    set others      [odb::orSets [list $all_metal $blocked_set]]

    set fill_area    [set_area [odb::andSet $fill_set $core_set]]
    set metal_area   [set_area $metal_set]
    set blocked_area [set_area $blocked_set]
    set open_area    [set_area $open_set]
    set near     0.0
    set touching 0.0
    if {[llength $filled($layer)]} {
        set near [set_area [odb::andSet $fill_set [odb::bloatSet $others [expr {max(1, round($space * $dbu) - 1)}]]]]
    }
    if {$near > 0} { set touching [set_area [odb::andSet $fill_set [odb::bloatSet $others 1]]] }
    if {$touching > 0} { lappend faults $layer }

    set scale [expr {1.0 / $dbu / $dbu}]
    puts $report [format "%-10s %8d %10.0f %10.0f %10.0f %10.0f %8.1f %8.1f %10.2f %10.2f" \
                      $layer [expr {[dict exists $added $layer] ? [dict get $added $layer] : 0}] \
                      [expr {$fill_area * $scale}] [expr {$metal_area * $scale}] \
                      [expr {$blocked_area * $scale}] [expr {$open_area * $scale}] \
                      [expr {100 * $metal_area / $open_area}] \
                      [expr {100 * ($metal_area + $fill_area) / $open_area}] \
                      [expr {$touching * $scale}] [expr {$near * $scale}]]
}
close $report
if {[llength $faults]} { error "fill touches other metal on [join $faults {, }]" }

# The fill shapes belong to no net, and the fill added none.
if {[llength [$block getNets]] != $nets} { error "the fill changed the number of nets" }

# ---- Design rules ---------------------------------------------------------

# The router's checker sees fill and marks its faults with the comment fill.
drt::check_drc -output_file $fill_dir/filled_drc.rpt
set markers [read [set channel [open $fill_dir/filled_drc.rpt]]][close $channel]
set all_markers  [regexp -all {violation type:} $markers]
set fill_markers [regexp -all {comment: fill} $markers]
set report [open $fill_dir/fill_report.txt a]
puts $report ""
puts $report "Checker markers after fill: $all_markers, of which $fill_markers at fill (filled_drc.rpt)."
close $report
if {$fill_markers} { error "$fill_markers checker markers at fill; see $fill_dir/filled_drc.rpt" }

# ---- Output ---------------------------------------------------------------

write_db  $fill_dir/filled.odb
write_def $fill_dir/filled.def
