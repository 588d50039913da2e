# ==========================================================================
# fill_timing.tcl  Extracted timing with and without metal fill
# ==========================================================================

set fill_dir [file normalize $env(FILL_DIR)]
set case     $env(FILL_CASE)
set corner   [expr {[info exists env(FILL_CORNER)] ? $env(FILL_CORNER) : ""}]
if {$case ni {base filled}} { error "FILL_CASE must be base or filled, not '$case'" }
if {$corner ni {"" slow fast}} { error "FILL_CORNER must be slow, fast or unset, not '$corner'" }

set env(FLOW_BUILD) $fill_dir
if {![info exists env(FLOW_SETTINGS)]} { set env(FLOW_SETTINGS) flow/setup_c0.tcl }
source flow/setup.tcl

set database [expr {$case eq "base" ? [file normalize $env(FILL_START)] : "$fill_dir/filled.odb"}]
set out $fill_dir/$case
file mkdir $out

# Without FILL_CORNER the database is extracted once for both corners, and
# with it one corner is timed. Each corner needs a session of its own,
# because corners loaded together share their clock latencies.
if {$corner eq ""} {

    # ---- Parasitics -------------------------------------------------------

    # The final database keeps the tenfold lower via resistances of the
    # platform's RC script, so the technology LEF's cut resistances are noted
    # before read_db and set back after it.
    read_libraries
    set cuts {}
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] eq "CUT"} { dict set cuts [$layer getName] [$layer getResistance] }
    }
    read_db $database
    dict for {name ohms} $cuts { [[ord::get_db_tech] findLayer $name] setResistance $ohms }
    puts "cut resistances: $cuts"

    extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
    write_spef $out/nominal.spef

    # The rules are nominal only. Maximum and minimum RC scale every
    # capacitance by 1.12 and 0.88 in the SPEF header, as sign-off does.
    foreach {name scale} {slow 1.12 fast 0.88} {
        set in  [open $out/nominal.spef]
        set copy [open $out/$name.spef.part w]
        set scaled 0
        while {!$scaled && [gets $in line] >= 0} {
            if {[regexp {^\*C_UNIT\s+1\s+PF\s*$} $line]} {
                set line "*C_UNIT $scale PF"
                set scaled 1
            }
            puts $copy $line
        }
        if {!$scaled} { error "$out/nominal.spef has no header line *C_UNIT 1 PF" }
        fcopy $in $copy
        close $in
        close $copy
        file rename -force $out/$name.spef.part $out/$name.spef
    }
    exit
}

# ---- Corner ---------------------------------------------------------------

set spef $out/$corner.spef
if {![file exists $spef]} { error "$spef is missing; run this script without FILL_CORNER first" }
foreach file [glob -nocomplain $out/${corner}_*] { file delete $file }

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs { read_lef $lef }
foreach lib [expr {$corner eq "slow" ? $slow_libs : $fast_libs}] { read_liberty $lib }
read_db $database
read_spef $spef

# The clocks are propagated and the port budgets count from the mean arrival
# of the built tree, as in the final stage and sign-off.
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Drivers without a load, the spare gates' outputs, are the only ones
# allowed to go without parasitics.
set unloaded 0
set missing {}
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set exact [string map {[ \\[ ] \\] * \\* ? \\?} $name]
    set pin [get_pins -quiet $exact]
    if {$pin eq ""} { set pin [get_ports -quiet $exact] }
    set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
    if {$pin ne "" && ($net in {"" NULL}
        || ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0
            && [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] == 0))} {
        incr unloaded
    } else {
        lappend missing $name
    }
}
if {[llength $missing]} { error "[llength $missing] loaded drivers have no parasitics, such as [lindex $missing 0]" }

# ---- Slack ----------------------------------------------------------------

set delay [expr {$corner eq "slow" ? "max" : "min"}]
set check [expr {$corner eq "slow" ? "setup" : "hold"}]
set head  "# case $case corner $corner check $check"

set groups {}
set all_ends {}
foreach group [sta::path_group_names] {
    if {$group eq "unconstrained"} continue
    set ends [find_timing_paths -path_group [list $group] -path_delay $delay \
                  -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} continue
    set worst ""
    set total 0.0
    set failing 0
    foreach end $ends {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
        lappend all_ends [list $slack $group [get_full_name [get_property $end endpoint]] \
                              [get_full_name [get_property $end startpoint]]]
    }
    lappend groups [list $group $worst $total $failing [llength $ends]]
}
if {![llength $groups]} { error "no timed path at $corner" }

set table [open $out/${corner}_groups.tsv w]
puts $table "$head rows [llength $groups] unloaded_unannotated $unloaded"
puts $table "group\twns_ns\ttns_ns\tfailing\tendpoints"
foreach row $groups {
    lassign $row group worst total failing count
    puts $table [format "%s\t%.4f\t%.4f\t%d\t%d" $group $worst $total $failing $count]
}
close $table

# One line for each endpoint, worst first; an endpoint in two groups keeps both.
set all_ends [lsort -real -index 0 $all_ends]
foreach {file limit} [list ${corner}_endpoints.tsv [llength $all_ends] ${corner}_worst.tsv 20] {
    set rows [lrange $all_ends 0 [expr {$limit - 1}]]
    set table [open $out/$file w]
    puts $table "$head rows [llength $rows]"
    puts $table "rank\tslack_ns\tgroup\tendpoint\tstartpoint"
    set rank 0
    foreach row $rows {
        lassign $row slack group endpoint startpoint
        puts $table [format "%d\t%.4f\t%s\t%s\t%s" [incr rank] $slack $group $endpoint $startpoint]
    }
    close $table
}

# ---- Worst paths ----------------------------------------------------------

set paths $out/${corner}_paths.rpt
report_checks -path_delay $delay -group_path_count 1 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 3 > $paths
report_checks -path_delay $delay -group_path_count 20 -endpoint_path_count 1 -format end -digits 3 >> $paths
