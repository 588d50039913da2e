# ==========================================================================
# handoff_corners.tcl  Libraries and parasitics of the three timing corners
# ==========================================================================

source flow/setup.tcl

# ---- Libraries ------------------------------------------------------------

# The kit's SRAMs have typical views of their own at 1.20 V and 25 C.
set typ_libs $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach size $sram_sizes {
    lappend typ_libs $sram_dir/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_typ_1p20V_25C.lib
}

set corners     {slow typ fast}
set corner_libs [dict create slow $slow_libs typ $typ_libs fast $fast_libs]

# ---- Procedures -----------------------------------------------------------

# Final database of a hand-off folder with one corner's libraries and SPEF.
proc read_revision {folder corner} {
    global tech_lef cell_lef sram_lefs corner_libs
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $sram_lefs { read_lef $lef }
    foreach lib [dict get $corner_libs $corner] { read_liberty $lib }
    read_db $folder/work/6_final.odb
    read_spef $folder/hdc_$corner.spef
}

# Worst setup and hold slack of every port under plain constraints that the
# flat netlist and the Liberty model both take: each clock on its port, every
# other port at 0 ns against clk_core, 30 fF on the outputs, no derates. An
# input that drives nothing counts as untimed.
proc port_slacks {} {
    create_clock -name clk_core -period 7.142 [get_ports clk_core]
    create_clock -name clk_axi -period 14.284 [get_ports clk_axi]
    set_propagated_clock [all_clocks]
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
    set data_inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs] { get_full_name $port }] \
                         {^(clk_core|clk_axi|scan_en|scan_mode)$}]
    set_input_delay 0 -clock clk_core [get_ports $data_inputs]
    set_output_delay 0 -clock clk_core [all_outputs]
    set_load 0.03 [all_outputs]
    # The reset release is retimed, as in the functional constraints.
    set_false_path -hold -from [get_ports {rst_core_n rst_axi_n}]

    set slacks {}
    foreach port [concat [get_ports $data_inputs] [all_outputs]] {
        set figures [list [get_property $port slack_max] [get_property $port slack_min]]
        if {[get_property $port direction] eq "input"} {
            set loads [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $port]] -filter "direction == input"]
            if {![llength $loads]} { set figures {INF INF} }
        }
        dict set slacks [get_full_name $port] $figures
    }
    return $slacks
}
