# ==========================================================================
# scan_swap.tcl  Flops to their scan twins, ahead of the grid
# ==========================================================================

source flow/setup.tcl
read_stage 2_1_floorplan

set db    [ord::get_db]
set block [ord::get_db_block]

# dbInst swapMaster refuses masters with more pins, so each flop is built
# anew from its twin under the same name and takes over its connections.
# The scan pins stay open until the chains are stitched.
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $scan_twins $name]} continue

    set twin [$db findMaster [dict get $scan_twins $name]]
    set flop [$inst getName]
    set wiring {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { lappend wiring [[$iterm getMTerm] getName] $net }
    }
    $inst rename "${flop}__old"
    set scan [odb::dbInst_create $block $twin $flop]
    foreach {pin net} $wiring { [$scan findITerm $pin] connect $net }
    odb::dbInst_destroy $inst
    incr swapped
}

puts "scan swap: $swapped flops"

# Clock gates that synthesis made from register enables come with their
# test enable tied low. In shift mode they must pass the clock like those
# of the RTL, so each takes scan_en.
set scan_en [[$block findBTerm scan_en] getNet]
set joined 0
foreach inst [$block getInsts] {
    set test_enable [$inst findITerm SCE]
    if {$test_enable eq "NULL" || [[$inst getMaster] getName] ni $clock_gate_cells} continue
    if {[$test_enable getNet] eq $scan_en} continue
    $test_enable disconnect
    $test_enable connect $scan_en
    incr joined
}
puts "clock gates joined to scan_en: $joined"

write_stage 2_2_scan_swap
