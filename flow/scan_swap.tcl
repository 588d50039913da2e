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

write_stage 2_2_scan_swap
