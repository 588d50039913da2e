# ==========================================================================
# place.tcl  Timing-driven global placement
# ==========================================================================

source flow/setup.tcl
read_stage 2_4_spares

set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
              sg13g2_dl* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp}
set_routing_layers -signal $signal_layers

global_placement -timing_driven -density $place_density

write_stage 3_1_place
