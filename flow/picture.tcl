# ==========================================================================
# picture.tcl  Picture of the placed layout
# ==========================================================================

source flow/setup.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs { read_lef $lef }
read_def $build/3_2_stitch.def

set picture $env(FLOW_PICTURE)
# Cells are drawn only where they span a few pixels, so the picture is
# taken at about 1 um a pixel and scaled down afterwards. Pins inside cells
# and the supply straps are left out.
set hidden {Nets/Power Nets/Ground Misc/Instances/Pins Misc/Instances/Blockages
            Layers/Metal5 Layers/TopMetal1 Layers/TopMetal2 Layers/Via4 Layers/TopVia1 Layers/TopVia2}
set options {}
foreach control $hidden { lappend options -display_option [list $control false] }
save_image -width 2400 {*}$options $picture
