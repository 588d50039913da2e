# ==========================================================================
# pdn.tcl  Rails, Metal5 and TopMetal1 straps, SRAM supply straps
# ==========================================================================

source flow/setup.tcl
read_stage 2_2_scan_swap

# ---- Supply nets ----------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---- Core grid ------------------------------------------------------------

# The TopMetal1 straps run to the die edge and are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $m5_width -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch -offset $tm1_offset \
    -extend_to_boundary

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# ---- SRAMs ----------------------------------------------------------------

# An SRAM's supply pins are upright Metal4 strips: VDD! within a third of
# its height from the pin edge, VDDARRAY! over the rest and VSS! over all of
# it. Metal5 straps over the whole macro cross every one of them.
define_pdn_grid -macro -name sram -cells $macro_pattern -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
    -offset $sram_strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

write_stage 2_3_pdn
