# ==========================================================================
# synth_units.tcl  Synthesis of hdc with every module kept
# ==========================================================================
#
# Words: NETLIST STAGES REPORTS THREADS SDC RTL...

lassign $argv netlist stages reports threads sdc
set rtl [lrange $argv 5 end]

set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set_thread_count $threads

# ---- Libraries ------------------------------------------------------------

set sram_sizes [expr {[info exists env(SRAM_SIZES)] ? $env(SRAM_SIZES) : "256x64 256x48 256x32"}]

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach size $sram_sizes {
    read_liberty $sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_slow_1p08V_125C.lib
}
read_lef -tech $platform/lef/sg13g2_tech.lef

# Dont-use list of the flow
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
              sg13g2_sdf* sg13g2_dl* sg13g2_ebufn_* sg13g2_einvn_*
              sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}

# ---- Design ---------------------------------------------------------------

# Every module is kept, but logic is still optimised across their borders
# before the cells are sorted back into them, so that the counts stay close
# to those of the flat synthesis.
set_keep_hierarchy -all -across

# Register policy of tools/synth.tcl
set_register_policy keep
set_design_rules -same_polarity

read_rtl -top hdc {*}$rtl
read_sdc -read_dir /opt/signoff $sdc

# Instantiated clock gates stay
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]
if {[llength $gates]} { set_dont_touch $gates }

# ---- Build ----------------------------------------------------------------

synthesize -stages $stages

report_results                      > $reports/synth_results.rpt
report_cell_usage                   > $reports/synth_cells_by_module.rpt
report_cell_usage -flat             > $reports/synth_cells.rpt

# Flat, with the module path in front of every cell name
write_netlist -flat -paths $netlist

# ---- Summary --------------------------------------------------------------

set count [dict create cells 0 registers 0 macros 0]
set area  [dict create cells 0.0 macros 0.0]
foreach cell [get_cells *] {
    set kind [get_property $cell ref_name]
    set size [get_property [get_lib_cells */$kind] area]
    set group [expr {[string match RM_IHPSG13_* $kind] ? "macros" : "cells"}]
    dict incr count $group
    dict set area $group [expr {[dict get $area $group] + $size}]
    if {[string match *_df* $kind] || [string match *_sdf* $kind]} { dict incr count registers }
}
set summary [open $reports/synth_summary.txt w]
dict for {key value} $count { puts $summary [format "%-16s %d" $key $value] }
puts $summary [format "%-16s %.1f" cell_area_um2  [dict get $area cells]]
puts $summary [format "%-16s %.1f" macro_area_um2 [dict get $area macros]]
close $summary
