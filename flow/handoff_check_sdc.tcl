# ==========================================================================
# handoff_check_sdc.tcl  Mode constraints read back on the netlist
# ==========================================================================

source flow/handoff_corners.tcl

set folder $env(HANDOFF_DIR)
set corner $env(HANDOFF_CORNER)
set mode   $env(HANDOFF_MODE)

# ---- Netlist and parasitics -----------------------------------------------

foreach lib [dict get $corner_libs $corner] { read_liberty $lib }
read_verilog $folder/hdc.v
link_design hdc

# The SPEF's own messages are judged by the netlist check.
sta::redirect_string_begin
set code [catch {read_spef $folder/hdc_$corner.spef} message]
sta::redirect_string_end
if {$code} { error $message }

# ---- Constraints ----------------------------------------------------------

sta::redirect_string_begin
set code [catch {read_sdc $folder/hdc_$mode.sdc} message]
set text [sta::redirect_string_end]
puts $text

set warnings [regexp -all -line {^Warning} $text]
if {$code} {
    set state fail
    set text "$corner: $warnings warnings, stopped at: $message"
} else {
    set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
    set state [expr {$warnings || ![llength $clocks] ? "fail" : "pass"}]
    set text [format "%s: %d warnings, clocks %s, setup %+.3f ns (total %.3f), hold %+.3f ns" $corner $warnings \
                  [join $clocks {, }] [expr {[sta::worst_slack_cmd max] * 1e9}] \
                  [expr {[sta::total_negative_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]
}
set out [open $folder/check.txt a]
puts $out [format "%-9s %-15s %-7s %-5s %s" sdc hdc_$mode.sdc sta $state $text]
close $out
exit [expr {$state ne "pass"}]
