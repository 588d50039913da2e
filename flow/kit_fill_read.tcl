# ==========================================================================
# kit_fill_read.tcl  The kit's fill shapes into a copy of a final database
# ==========================================================================

set fill_dir [file normalize $env(FILL_DIR)]
set start    [file normalize $env(FILL_START)]
if {$fill_dir eq [file dirname $start]} {
    error "FILL_DIR is the folder of FILL_START; give the fill a folder of its own"
}

set env(FLOW_BUILD) $fill_dir
if {![info exists env(FLOW_SETTINGS)]} { set env(FLOW_SETTINGS) flow/setup_c0.tcl }
source flow/setup.tcl

set fill_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}

# ---- Database -------------------------------------------------------------

read_libraries
read_db $start
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
if {[llength [$block getFills]]} { error "$start already holds metal fill" }
set nets [llength [$block getNets]]

# The kit's fill was written in the GDS's units of 1 nm.
if {[$block getDbUnitsPerMicron] != 1000} {
    error "$start counts [$block getDbUnitsPerMicron] units to the micron, not 1000 as the GDS"
}

# ---- Fill shapes ----------------------------------------------------------

foreach layer $fill_layers {
    set tech_layer($layer) [$tech findLayer $layer]
    set shapes($layer) 0
    set area($layer) 0.0
}

set channel [open $fill_dir/fill_shapes.txt]
set line_number 0
while {[gets $channel line] >= 0} {
    incr line_number
    if {[llength $line] != 5 || ![info exists tech_layer([lindex $line 0])]} {
        error "fill_shapes.txt, line $line_number: not a fill rectangle on Metal1 to TopMetal1: $line"
    }
    lassign $line layer xl yl xh yh
    odb::dbFill_create $block 0 0 $tech_layer($layer) $xl $yl $xh $yh
    incr shapes($layer)
    set area($layer) [expr {$area($layer) + double($xh - $xl) * ($yh - $yl) / 1e6}]
}
close $channel
if {!$line_number} { error "fill_shapes.txt holds no fill" }

# Every line must have become one fill shape on its layer.
foreach fill [$block getFills] { dict incr held [[$fill getTechLayer] getName] }
foreach layer $fill_layers {
    set count [expr {[dict exists $held $layer] ? [dict get $held $layer] : 0}]
    if {$count != $shapes($layer)} { error "$layer holds $count fill shapes, not the $shapes($layer) read" }
}
if {[llength [$block getNets]] != $nets} { error "the fill changed the number of nets" }

# ---- Design rules ---------------------------------------------------------

# The router's checker is run for the record only. The sign-off's DRC of
# the filled GDS is the one that judges the fill.
drt::check_drc -output_file $fill_dir/filled_drc.rpt
set markers [read [set channel [open $fill_dir/filled_drc.rpt]]][close $channel]
set all_markers  [regexp -all {violation type:} $markers]
set fill_markers [regexp -all {comment: fill} $markers]

# ---- Report ---------------------------------------------------------------

set report [open $fill_dir/fill_read.txt w]
puts $report "start     $start"
puts $report "shapes    $fill_dir/fill_shapes.txt"
puts $report ""
puts $report [format "%-10s %8s %10s" layer fills fill_um2]
foreach layer $fill_layers {
    puts $report [format "%-10s %8d %10.0f" $layer $shapes($layer) $area($layer)]
}
puts $report ""
puts $report "Checker markers after fill: $all_markers, of which $fill_markers at fill (filled_drc.rpt)."
close $report

# ---- Output ---------------------------------------------------------------

write_db $fill_dir/filled.odb
