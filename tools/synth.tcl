# ==========================================================================
# synth.tcl  Synthesis of hdc for the slow corner
# ==========================================================================
#
# Words: NETLIST STAGES REPORTS THREADS SDC RTL...

lassign $argv netlist stages reports threads sdc
set rtl [lrange $argv 5 end]

set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set_thread_count $threads

# ---- Libraries ------------------------------------------------------------

# A revision with other SRAMs names their sizes in SRAM_SIZES.
set sram_sizes [expr {[info exists env(SRAM_SIZES)] ? $env(SRAM_SIZES) : "256x64 256x48 256x32"}]

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach size $sram_sizes {
    read_liberty $sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_slow_1p08V_125C.lib
}
read_lef -tech $platform/lef/sg13g2_tech.lef

# Clock gates come from the RTL only, scan flops from the layout flow, and
# the rest are latches, tri-states, delay cells and layout-only cells.
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
              sg13g2_sdf* sg13g2_dl* sg13g2_ebufn_* sg13g2_einvn_*
              sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}

# ---- Design ---------------------------------------------------------------

# Registers keep their names, so that the checks against the RTL pair them
# one to one. Registers that hold a constant or equal another go.
set_register_policy keep
set_design_rules -same_polarity

read_rtl -top hdc {*}$rtl
read_sdc -read_dir /opt/signoff $sdc

# Instantiated clock gates stay whatever their enables are.
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]
if {[llength $gates]} { set_dont_touch $gates }

# Where a revision names a gate cell, register enables become clock gates
# too. Their test enables come tied low; the layout joins them to scan_en.
set gate_cell [expr {[info exists env(SYNTH_CLOCK_GATE)] ? $env(SYNTH_CLOCK_GATE) : ""}]
if {$gate_cell ne ""} {
    unset_dont_use $gate_cell
    set_clock_gating -cells $gate_cell
}

# ---- Build ----------------------------------------------------------------

synthesize -stages $stages

# The equivalence job finds the gated registers in the hints.
if {$gate_cell ne ""} { write_hints $stages }

report_results                      > $reports/synth_results.rpt
report_cell_usage -flat             > $reports/synth_cells.rpt
report_checks -path_count 20        > $reports/synth_checks.rpt
write_netlist $netlist

# ---- Summary --------------------------------------------------------------

set count [dict create cells 0 registers 0 buffers 0 ties 0 macros 0]
set area  [dict create cells 0.0 macros 0.0]
foreach cell [get_cells *] {
    set kind [get_property $cell ref_name]
    set size [get_property [get_lib_cells */$kind] area]
    if {[string match RM_IHPSG13_* $kind]} {
        dict incr count macros
        dict set area macros [expr {[dict get $area macros] + $size}]
        continue
    }
    dict incr count cells
    dict set area cells [expr {[dict get $area cells] + $size}]
    switch -glob -- $kind {
        *_df* - *_sdf*     { dict incr count registers }
        *_buf_* - *_inv_*  { dict incr count buffers }
        *_tie*             { dict incr count ties }
    }
}
set summary [open $reports/synth_summary.txt w]
dict for {key value} $count { puts $summary [format "%-16s %d" $key $value] }
puts $summary [format "%-16s %d" logic_cells [expr {[dict get $count cells] - [dict get $count buffers] - [dict get $count ties]}]]
puts $summary [format "%-16s %.1f" cell_area_um2  [dict get $area cells]]
puts $summary [format "%-16s %.1f" macro_area_um2 [dict get $area macros]]
close $summary
