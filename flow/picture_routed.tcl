# ==========================================================================
# picture_routed.tcl  Picture of the routed layout
# ==========================================================================

source flow/setup.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs { read_lef $lef }
read_def $build/6_final.def

# Signal wires on every layer, without the supply straps, fillers and the
# pins inside cells.
set picture $env(FLOW_PICTURE)
set hidden {Nets/Power Nets/Ground Misc/Instances/Pins Misc/Instances/Blockages
            Instances/Physical/Fill\ cell Layers/TopMetal1 Layers/TopMetal2 Layers/TopVia1 Layers/TopVia2}
set options {}
foreach control $hidden { lappend options -display_option [list $control false] }
save_image -width 2400 {*}$options $picture
