# ==========================================================================
# handoff.tcl  LEF abstract and parasitics of one revision
# ==========================================================================

source flow/setup.tcl

set folder $env(HANDOFF_DIR)

# ---- Database -------------------------------------------------------------

read_lef $tech_lef

# The platform's RC script lowers the cut resistances tenfold, and the final
# database keeps them, so the technology LEF's values are set back before
# extraction.
set cuts {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT"} { dict set cuts [$layer getName] [$layer getResistance] }
}

read_lef $cell_lef
foreach lef $sram_lefs { read_lef $lef }
read_db $folder/work/6_final.odb
dict for {name ohms} $cuts { [[ord::get_db_tech] findLayer $name] setResistance $ohms }

# ---- Abstract -------------------------------------------------------------

write_abstract_lef $folder/hdc.lef

# ---- Parasitics -----------------------------------------------------------

# Where a revision extracts by the sign-off's method, its final DEF is
# extracted so, in a session of its own (setup.tcl, read_extracted).
if {$extraction eq "signoff"} {
    write_def $folder/work/6_final.def
    exec env EXTRACT_DEF=$folder/work/6_final.def EXTRACT_SPEF=$folder/hdc_typ.spef \
        {*}$env(FLOW_EXTRACTOR) flow/extract.tcl > $folder/work/logs/extract.log 2>@1
} else {
    extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
    write_spef $folder/hdc_typ.spef
}

# Maximum and minimum RC are the typical extraction with every capacitance
# scaled by 1.12 and 0.88 in the SPEF header, as the sign-off's corners take
# them. Resistance is not scaled.
foreach {corner scale} {slow 1.12 fast 0.88} {
    set in  [open $folder/hdc_typ.spef]
    set out [open $folder/hdc_$corner.spef w]
    set scaled 0
    while {!$scaled && [gets $in line] >= 0} {
        if {[regexp {^\*C_UNIT\s+1\s+PF\s*$} $line]} {
            set line "*C_UNIT $scale PF"
            set scaled 1
        }
        puts $out $line
    }
    if {!$scaled} { error "hdc_typ.spef has no header line *C_UNIT 1 PF" }
    fcopy $in $out
    close $in
    close $out
}

# ---- Constraints for the timing models ------------------------------------

# The models hold the block's own delays and checks. The ports' driving cells
# are left out, since their delay would enter every arc from a clock port,
# and so are the derates and the clock uncertainty, which the top applies.
set in [open $sdc_func]
set out [open $folder/work/hdc_func_model.sdc w]
set command ""
set left_out {^\s*(set_driving_cell|set_timing_derate|set_clock_uncertainty)\s}
while {[gets $in line] >= 0} {
    append command $line \n
    if {![info complete $command]} continue
    if {![regexp $left_out $command]} { puts -nonewline $out $command }
    set command ""
}
close $in
close $out
