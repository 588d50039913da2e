# ==========================================================================
# floorplan.tcl  Outline, rows, tracks, SRAM rows and pins
# ==========================================================================

source flow/setup.tcl

read_libraries
read_verilog $build/1_synth.v
link_design hdc
read_sdc $sdc_func

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$db getDbuPerMicron]

# ---- Area -----------------------------------------------------------------

proc master_area {master} {
    set dbu [[ord::get_db] getDbuPerMicron]
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# Flops count at the size of their scan twins, which replace them next.
set cell_area  0.0
set macro_area 0.0
set widest_row 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    set name [$master getName]
    if {[dict exists $scan_twins $name]} { set master [$db findMaster [dict get $scan_twins $name]] }
    set cell_area [expr {$cell_area + [master_area $master]}]
}

foreach {row names orient} $macro_rows {
    set width 0.0
    foreach name $names {
        foreach inst [sram_instances] {
            if {[string match "$name\[./\]*" [$inst getName]]} {
                set width [expr {$width + [[$inst getMaster] getWidth] / double($dbu)}]
            }
        }
    }
    set width [expr {$width + ([llength $names] + 1) * $min_gap}]
    set widest_row [expr {max($widest_row, $width)}]
}

# ---- Outline --------------------------------------------------------------

# The outline is frozen (core_size). It was sized from the first synthesis
# of the full design (cells, their scan twins and the spare clusters) at 52%
# utilization and 2:1 (the specification, section 7).
lassign $core_size core_width core_height
set row_height  3.78
set site_width  0.48

# Mean cluster over a 4 x 4 patch of the grid, three tie cells each
set cluster_area 0.0
for {set i 0} {$i < 4} {incr i} {
    for {set j 0} {$j < 4} {incr j} {
        foreach name [concat [set [spare_kind $i $j]] [lrepeat 3 $spare_tie]] {
            set cluster_area [expr {$cluster_area + [master_area [$db findMaster $name]] / 16}]
        }
        if {[spare_has_flop $i $j]} {
            set cluster_area [expr {$cluster_area + [master_area [$db findMaster $spare_flop]] / 16}]
        }
    }
}
set clusters   [expr {($core_width * $core_height - $macro_area) / ($spare_pitch * $spare_pitch)}]
set spare_area [expr {$clusters * $cluster_area}]

if {$core_width < $widest_row} {
    error "the widest SRAM row needs [format %.2f $widest_row] um of core width"
}

lassign $core_margin margin_x margin_y
set die_width  [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

puts [format "outline: die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height $core_width $core_height]
puts [format "outline: cells %.0f um2, spares %.0f um2, SRAMs %.0f um2, planned utilization %.1f%%" \
          $cell_area $spare_area $macro_area \
          [expr {100 * ($cell_area + $spare_area + $macro_area) / ($core_width * $core_height)}]]

# ---- Tracks ---------------------------------------------------------------

# Tracks on the cells' own grid, 0.48 um across and 0.42 um up.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

# ---- SRAMs and pins -------------------------------------------------------

# A revision with SRAMs of other heights names its own row script.
if {![info exists macro_script]} { set macro_script flow/macros.tcl }
source $macro_script
source $pin_script

write_stage 2_1_floorplan
