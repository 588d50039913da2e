# ==========================================================================
# handoff_sdc.tcl  Constraints of one mode, resolved on the final layout
# ==========================================================================

source flow/handoff_corners.tcl

set folder $env(HANDOFF_DIR)
set mode   $env(HANDOFF_MODE)

# ---- Design at every corner -----------------------------------------------

define_corners {*}$corners
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs { read_lef $lef }
foreach corner $corners {
    foreach lib [dict get $corner_libs $corner] { read_liberty -corner $corner $lib }
}
read_db $folder/work/6_final.odb
foreach corner $corners { read_spef -corner $corner $folder/hdc_$corner.spef }

# ---- Constraints ----------------------------------------------------------

# The port budgets take the register nearest the mean clock arrival at all
# three corners as their reference pin, so the written file stands alone.
set ::clock_tree_built 1
if {$mode eq "func"} {
    read_sdc $sdc_func
} else {
    read_sdc [expr {[info exists sdc_shift] ? $sdc_shift : "constraints/hdc_$mode.sdc"}]
}
write_sdc -digits 4 $folder/work/hdc_$mode.sdc

# The writer names the first corner's library in every driving cell, which
# the other corners lack, so the name is dropped.
set in [open $folder/work/hdc_$mode.sdc]
set text [read $in]
close $in
set out [open $folder/hdc_$mode.sdc w]
puts -nonewline $out [regsub -all -line {^(set_driving_cell) -library \S+} $text {\1}]
close $out
