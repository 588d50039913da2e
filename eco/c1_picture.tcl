# ==========================================================================
# c1_picture.tcl  Picture of C1's new nets over C0's routes
# ==========================================================================

source flow/setup.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs { read_lef $lef }
read_def $build/6_final.def

# The north-east corner that holds both changes, with C1's new nets
# highlighted and every other net hidden. The highlight needs the GUI, so
# the viewer runs with -gui on an offscreen display.
set hidden {Nets/Signal Nets/Clock Nets/Power Nets/Ground Misc/Instances/Pins Misc/Instances/Blockages
            Instances/Physical/Fill\ cell Layers/TopMetal1 Layers/TopMetal2 Layers/TopVia1 Layers/TopVia2}
set options {}
foreach control $hidden { lappend options -display_option [list $control false] }
select -type Net -name c1_* -highlight 0
save_image -area {1880 880 2363.52 1194.48} -width 2000 {*}$options $env(FLOW_PICTURE)
