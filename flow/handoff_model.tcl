# ==========================================================================
# handoff_model.tcl  Liberty timing model at one corner
# ==========================================================================

source flow/handoff_corners.tcl

set folder $env(HANDOFF_DIR)
set corner $env(HANDOFF_CORNER)

# Each corner is written in a session of its own, with only its libraries
# and parasitics loaded, so that no delay of another corner enters a model.
set ::clock_tree_built 1
read_revision $folder $corner
read_sdc $folder/work/hdc_func_model.sdc
set_propagated_clock [all_clocks]

# The timer's settings for the models, with the tool's files: the models
# are timed as the sign-off times the block.
source $env(HANDOFF_SETTINGS)

write_timing_model -library_name hdc_$corner $folder/hdc_$corner.lib
