# ==========================================================================
# extract.tcl  Parasitics of a routed DEF by the sign-off's method
# ==========================================================================

source flow/setup.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs { read_lef $lef }
read_def $env(EXTRACT_DEF)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $env(EXTRACT_SPEF)
