# ==========================================================================
# c1_eco.tcl  Revision C1 wired from spare cells on C0's routes
# ==========================================================================

source flow/setup.tcl
set ::clock_tree_built 1

# C0's final database is read from its own folder, and C1's stage is
# written to FLOW_BUILD.
set c1_build $build
set build    [file dirname $env(ECO_START)]
read_stage_corners [file rootname [file tail $env(ECO_START)]]
set build    $c1_build
set reports  $build/reports
file mkdir $reports

set db      [ord::get_db]
set block   [ord::get_db_block]
set dbu     [$db getDbuPerMicron]
set fanout  8                        ;# Liberty's default_max_fanout
set share   6                        ;# select pins on one enable driver

set_routing_layers -signal $signal_layers

# ==========================================================================
# Netlist queries
# ==========================================================================

# Flops by RTL register name, without the suffix that synthesis adds
set registers [dict create]
foreach inst [$block getInsts] {
    if {[$inst findITerm CLK] eq "NULL" || [string match spare_* [$inst getName]]} continue
    regsub {\$.*$} [string map {\\ {}} [$inst getName]] {} name
    dict lappend registers $name $inst
}

proc register {name} {
    if {![dict exists $::registers $name] || [llength [dict get $::registers $name]] != 1} {
        error "register $name is not one flop of the netlist"
    }
    dict get $::registers $name
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "[$inst getName]/$pin is open" }
    return $net
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "[$inst getName] has no output"
}

proc loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend found $iterm }
    }
    return $found
}

proc load_count {net} {
    expr {[llength [loads $net]] + [llength [$net getBTerms]]}
}

proc kind {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|dlygate)} $master]} { return buffer }
    if {[regexp {^sg13g2_inv_} $master]} { return inverter }
    return logic
}

proc location {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc mean {points} {
    set x 0
    set y 0
    foreach point $points {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
    }
    list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

# The net at the head of a chain of buffers and inverters, and whether the
# given net carries its complement
proc origin {net} {
    set inverted 0
    while {[set source [driver $net]] ne "NULL"} {
        set inst [$source getInst]
        switch [kind $inst] {
            logic    { break }
            inverter { set inverted [expr {!$inverted}] }
        }
        set net [pin_net $inst A]
    }
    list $net $inverted
}

# A net of the same signal and polarity with room for one more load. The
# given net comes first, else the copy in its buffer tree nearest to a
# point. Where only copies of the other polarity have room, a spare
# inverter on the nearest of them gives one. Nets of ports keep the loads
# they have.
proc tap {net point} {
    global fanout
    if {[load_count $net] < $fanout && ![llength [$net getBTerms]]} { return $net }
    lassign [origin $net] root inverted
    set waiting [list [list $root 0]]
    set best [dict create 0 {} 1 {}]
    while {[llength $waiting]} {
        set waiting [lassign $waiting head]
        lassign $head candidate parity
        set match [expr {$parity == $inverted}]
        if {[load_count $candidate] < $fanout && ![llength [$candidate getBTerms]]} {
            set away [distance [location [driver $candidate]] $point]
            if {![llength [dict get $best $match]] || $away < [lindex [dict get $best $match] 0]} {
                dict set best $match [list $away $candidate]
            }
        }
        foreach iterm [loads $candidate] {
            set inst [$iterm getInst]
            if {[kind $inst] eq "logic" || [set next [[output_iterm $inst] getNet]] eq "NULL"} continue
            lappend waiting [list $next [expr {$parity ^ ([kind $inst] eq "inverter")}]]
        }
    }
    if {[llength [dict get $best 1]]} { return [lindex [dict get $best 1] 1] }
    if {[llength [dict get $best 0]]} {
        regsub -all {[^A-Za-z0-9]+} [string map {\\ {}} [$net getName]] _ name
        return [gate inv_2 c1_[string trim $name _] [list A [lindex [dict get $best 0] 1]]]
    }
    error "no copy of [$net getName] has room for a load"
}

# ==========================================================================
# Spare cells
# ==========================================================================

# A spare gate is free while its output is open. A spare flop is free while
# its D input is tied low, and serves only on a clk_core leaf in a chain.
proc tied_low {net} {
    set source [driver $net]
    expr {$source ne "NULL" && [[[$source getInst] getMaster] getName] eq "sg13g2_tielo"}
}

proc flop_clock {flop} {
    lassign [origin [pin_net $flop CLK]] root inverted
    set ports [lmap bterm [$root getBTerms] { $bterm getName }]
    if {$inverted} { return "" }
    foreach port {clk_core clk_axi} {
        if {$port in $ports} { return $port }
    }
    return ""
}

# Spares set aside in earlier rounds are left out. A free flop is filed
# under its clock, flop_clk_core or flop_clk_axi.
proc find_spares {blocked} {
    global block spares
    set spares [dict create]
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]] || [$inst getName] in $blocked} continue
        if {[string match sg13g2_tie* [[$inst getMaster] getName]]} continue
        if {[$inst findITerm CLK] ne "NULL"} {
            if {![tied_low [pin_net $inst D]] || [set clock [flop_clock $inst]] eq ""} continue
            if {[[$inst findITerm SCD] getNet] eq "NULL" || ![llength [loads [pin_net $inst Q]]]} continue
            dict lappend spares flop_$clock $inst
            continue
        } elseif {[[output_iterm $inst] getNet] ne "NULL"} {
            continue
        }
        dict lappend spares [string map {sg13g2_ {}} [[$inst getMaster] getName]] $inst
    }
    puts "free spares: [join [lmap type [lsort [dict keys $spares]] { format %s=%d $type [llength [dict get $spares $type]] }] {, }]"
}

# The nearest free spare of a type to a point
proc take {type point} {
    global spares
    if {![dict exists $spares $type] || ![llength [dict get $spares $type]]} { error "no free spare $type" }
    set best {}
    foreach inst [dict get $spares $type] {
        set away [distance [location [output_iterm $inst]] $point]
        if {![llength $best] || $away < [lindex $best 0]} { set best [list $away $inst] }
    }
    set inst [lindex $best 1]
    dict set spares $type [lsearch -all -inline -not -exact [dict get $spares $type] $inst]
    return $inst
}

# ---- Edits ----------------------------------------------------------------

# Spares and ties are dont_touch, so the mark is lifted for each edit. Every
# net that gains or loses a pin is kept with its C0 wire length.
proc touch {net} {
    global touched dbu
    if {[dict exists $touched $net]} return
    set wire [$net getWire]
    dict set touched $net [expr {$wire eq "NULL" ? 0.0 : double([$wire getLength]) / $dbu}]
}

# The reset and tie trees are dont_touch nets, so their mark is lifted the
# same way.
proc attach {iterm net} {
    set inst [$iterm getInst]
    set mark [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {[set old [$iterm getNet]] ne "NULL"} {
        touch $old
        set old_mark [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_mark
    }
    touch $net
    set net_mark [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $net_mark
    $inst setDoNotTouch $mark
}

# A spare gate wired to its inputs (pin and net pairs), driving a new net
# and the given pins. It comes from the cluster nearest to what it joins.
proc gate {type name inputs {pins {}}} {
    global block used change
    set points {}
    foreach {pin net} $inputs { lappend points [location [driver $net]] }
    foreach iterm $pins { lappend points [location $iterm] }
    set inst [take $type [mean $points]]
    foreach {pin net} $inputs { attach [$inst findITerm $pin] $net }
    set out [odb::dbNet_create $block $name]
    attach [output_iterm $inst] $out
    foreach iterm $pins { attach $iterm $out }
    lappend used [list $change $inst $name]
    return $out
}

# A net drives its share of pins, neighbours together, and buffers on it
# drive the rest.
proc spread {net name pins} {
    global share
    set pins [lsort -command {apply {{a b} { expr {[lindex [location $a] 0] - [lindex [location $b] 0]} }}} $pins]
    foreach iterm [lrange $pins 0 [expr {$share - 1}]] { attach $iterm $net }
    set copy 0
    for {set first $share} {$first < [llength $pins]} {incr first $share} {
        gate buf_2 ${name}_[incr copy] [list A $net] [lrange $pins $first [expr {$first + $share - 1}]]
    }
}

# Every wire of C0, to find any that the router moved
proc wire_sum {wire} {
    set sum 0
    for {set at 0} {$at < [$wire length]} {incr at} { incr sum [$wire getData $at] }
    list [$wire getLength] [$wire length] $sum
}

set c0_wires [dict create]
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { dict set c0_wires $net [wire_sum [$net getWire]] }
}

proc moved_nets {} {
    global c0_wires touched
    set moved {}
    dict for {net signature} $c0_wires {
        if {[dict exists $touched $net]} continue
        if {[$net getWire] eq "NULL" || [wire_sum [$net getWire]] ne $signature} { lappend moved $net }
    }
    return $moved
}

# A C0 net that the router moved in an earlier round is held as fixed
# special wiring of its own shapes, and its wire is set apart meanwhile.
proc hold {net} {
    set wire   [$net getWire]
    if {$wire eq "NULL"} { error "[$net getName] has no wire to hold" }
    set swire  [odb::dbSWire_create $net FIXED]
    set shape  [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
            odb::dbSBox_create $swire $via {*}[$shape getViaXY] NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    $wire detach
    $net setSpecial
    return $wire
}

proc release {net wire} {
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
    $net clearSpecial
    $wire attach $net
}

# ==========================================================================
# Ports and registers
# ==========================================================================

# An AXI input after its input buffer
proc port_input {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    set buffer [[lindex [loads [$bterm getNet]] 0] getInst]
    if {[kind $buffer] ne "buffer"} { error "$port has no input buffer" }
    set net [[output_iterm $buffer] getNet]
    tap $net [location [driver $net]]
}

proc address {bit} { port_input "s_axi_araddr\[$bit\]" }

proc register_output {name} {
    set flop [register $name]
    tap [pin_net $flop Q] [location [$flop findITerm Q]]
}

# A spare flop's output net, renamed, stays in its scan chain.
proc claim_flop {clock point name} {
    set flop [take flop_$clock $point]
    set net [pin_net $flop Q]
    touch $net
    $net rename $name
    lappend ::used [list $::change $flop $name]
    return $flop
}

# ==========================================================================
# Change (a), PLS_CHANGED read as STATUS bit 5
# ==========================================================================

proc change_a {} {
    set ::change a

    # ---- Compare in the take cycle ------------------------------------------

    # The decision register holds the new header in the take cycle, and
    # HEADER's PLS field still the previous one. XOR2 on all seven bits keeps
    # the reduction in one polarity.
    set differs {}
    for {set bit 0} {$bit < 7} {incr bit} {
        lappend differs [gate xor2_1 c1_pls_differs_$bit [list A [register_output u_loop.dec_pls\[$bit\]] \
                                                               B [register_output u_header_out.hdr_status\[$bit\]]]]
    }
    set low_equal  [gate nor4_1  c1_pls_low_equal  [list A [lindex $differs 0] B [lindex $differs 1] C [lindex $differs 2] D [lindex $differs 3]]]
    set high_equal [gate nor4_1  c1_pls_high_equal [list A [lindex $differs 4] B [lindex $differs 5] C [lindex $differs 6]]]
    set pls_differ [gate nand2_1 c1_pls_differ     [list A $low_equal B $high_equal]]
    set valid      [register_output u_header_out.hdr_status_valid]
    set change_n   [gate nand4_1 c1_pls_change_n   [list A $pls_differ B [register_output u_header_out.take] C $valid D $valid]]

    # ---- Sticky flop --------------------------------------------------------

    # Next state rst_n & (change | ~clear_stats & pls_changed), as DEC_CHANGED
    set clear     [register u_regs.clear_stats]
    set take      [register u_header_out.take]
    set read_flop [register u_axi.s_axi_rdata\[5\]]
    set flop [claim_flop clk_core [mean [list [location [$clear findITerm Q]] [location [$take findITerm Q]] \
                                             [location [$read_flop findITerm Q]]]] c1_pls_changed]
    set ::pls_changed [pin_net $flop Q]

    # The synchronized core reset is the D input of u_regs.core_ready.
    set ready   [register u_regs.core_ready]
    set clear_n [gate inv_2   c1_clear_stats_n [list A [register_output u_regs.clear_stats]]]
    set reset   [gate inv_2   c1_core_reset    [list A [tap [pin_net $ready D] [location [$flop findITerm D]]]]]
    set keep_n  [gate nand2_1 c1_keep_n        [list A $clear_n B $::pls_changed]]
    gate a21oi_1 c1_pls_changed_next [list A1 $change_n A2 $keep_n B1 $reset] [list [$flop findITerm D]]

    # ---- Read data ----------------------------------------------------------

    # STATUS (word 0x00C) and IRQ_EN (0x00D) differ in araddr[2] alone, so
    # one decode of the pair serves both changes. The MUX2 inputs not named
    # stay on their cluster's tie-low.
    set pair_low    [gate nor4_1  c1_araddr_low_zero  [list A [address 3] B [address 6] C [address 7] D [address 8]]]
    set pair_high   [gate nor4_1  c1_araddr_high_zero [list A [address 9] B [address 10] C [address 11]]]
    set pair_n      [gate nand4_1 c1_status_pair_n    [list A $pair_low B $pair_high C [address 4] D [address 5]]]
    set ::pair_read [gate mux2_1  c1_status_pair_read [list A0 [register_output u_axi.s_axi_arready] S $pair_n]]
    set status_read [gate mux2_1  c1_status_read      [list A0 $::pair_read S [address 2]]]

    set read_pin [$read_flop findITerm D]
    gate mux2_1 c1_read_data_5_status [list A0 [$read_pin getNet] A1 $::pls_changed S $status_read] [list $read_pin]
}

# ==========================================================================
# Change (b), IRQ_EN bits 5 and 4
# ==========================================================================

proc change_b {} {
    set ::change b

    # ---- Write enable -------------------------------------------------------

    # Synthesis splits the load of IRQ_EN [3:0] in two: a clock gate enabled
    # by the address and wstrb[0], and a select in front of each D that takes
    # s_axi_wdata when the write is accepted. The spare flops sit on clk_axi
    # leaves, so a MUX2 ANDs the two, and the result selects their D.
    set low_flops [lmap bit {0 1 2 3} { register u_axi.irq_en\[$bit\] }]
    lassign [origin [pin_net [lindex $low_flops 0] CLK]] gated inverted
    set clock_gate [[driver $gated] getInst]
    if {$inverted || [[$clock_gate getMaster] getName] ni $::clock_gate_cells} {
        error "u_axi.irq_en\[0\] is not clocked by a clock gate"
    }
    set waiting [list $gated]
    set reached {}
    while {[llength $waiting]} {
        set waiting [lassign $waiting net]
        foreach iterm [loads $net] {
            set inst [$iterm getInst]
            if {[kind $inst] eq "logic"} {
                lappend reached $inst
            } else {
                lappend waiting [[output_iterm $inst] getNet]
            }
        }
    }
    if {[lsort $reached] ne [lsort $low_flops]} {
        error "[$clock_gate getName] clocks [join [lmap inst $reached { $inst getName }] {, }]"
    }
    set address_enable [pin_net $clock_gate GATE]

    # D of IRQ_EN[0] is a22oi and an inverter: wdata[0] AND the select, OR
    # the flop's output AND its complement. The select is wdata's partner.
    lassign [origin [pin_net [lindex $low_flops 0] D]] term d_inverted
    set select_gate [[driver $term] getInst]
    if {!$d_inverted || [[$select_gate getMaster] getName] ne "sg13g2_a22oi_1"} {
        error "D of u_axi.irq_en\[0\] is not an inverted a22oi_1"
    }
    set data_root [[[ord::get_db_block] findBTerm "s_axi_wdata\[0\]"] getNet]
    set select ""
    foreach {first second} {A1 A2 A2 A1 B1 B2 B2 B1} {
        if {[lindex [origin [pin_net $select_gate $first]] 0] eq $data_root} { set select [pin_net $select_gate $second] }
    }
    if {$select eq ""} { error "s_axi_wdata\[0\] does not reach [$select_gate getName]" }
    set center [mean [lmap flop $low_flops { location [$flop findITerm Q] }]]
    set write_enable [gate mux2_1 c1_irq_enable_load [list A1 [tap $address_enable $center] S [tap $select $center]]]
    set reset [pin_net [lindex $low_flops 0] RESET_B]

    # ---- Enable flops -------------------------------------------------------

    # Reset by the AXI reset on RESET_B, from a leaf of its tree, as the
    # other IRQ_EN flops are.
    foreach bit {4 5} {
        set flop [claim_flop clk_axi $center c1_irq_enable_$bit]
        set enable($bit) [pin_net $flop Q]
        attach [$flop findITerm RESET_B] [tap $reset [location [$flop findITerm RESET_B]]]
        gate mux2_1 c1_irq_enable_${bit}_next [list A0 $enable($bit) A1 [port_input "s_axi_wdata\[$bit\]"] \
            S $write_enable] [list [$flop findITerm D]]
    }

    # ---- Read data ----------------------------------------------------------

    # IRQ_EN is read while the pair is read and araddr[2] is high.
    set enable_read [gate mux2_1 c1_irq_enable_read [list A1 $::pair_read S [address 2]]]
    foreach bit {4 5} {
        set read_pin [[register u_axi.s_axi_rdata\[$bit\]] findITerm D]
        gate mux2_1 c1_read_data_$bit [list A0 [$read_pin getNet] A1 $enable($bit) S $enable_read] [list $read_pin]
    }

    # ---- Interrupt ----------------------------------------------------------

    # irq's next state, C0's term | enable[4] & DEC_CHANGED | enable[5] & PLS_CHANGED
    set irq_pin [[register u_axi.irq] findITerm D]
    set keep_n  [gate a21oi_1 c1_irq_low_n [list A1 $enable(4) A2 [register_output u_regs.dec_changed] B1 [$irq_pin getNet]]]
    set pls_n   [gate nand2_1 c1_irq_pls_n [list A $enable(5) B $::pls_changed]]
    gate nand2_1 c1_irq_next [list A $keep_n B $pls_n] [list $irq_pin]
}

# ==========================================================================
# Rounds
# ==========================================================================

# A round wires both changes and routes the touched nets alone. Where the
# router moved a C0 wire to make way, the round is taken back, and the
# next rounds hold that wire in place. A spare whose pins a held wire shuts
# in is set aside.
set held    {}
set blocked {}
set rounds  10
lassign [split $signal_layers -] bottom_layer top_layer

for {set round 1} {$round <= $rounds} {incr round} {
    begin_trial
    set set_apart [dict create]
    foreach net $held { dict set set_apart $net [hold $net] }
    find_spares $blocked
    set touched [dict create]
    set used    {}
    global_route -start_incremental
    change_a
    change_b

    # Load limit on touched nets
    dict for {net length} $touched {
        if {[load_count $net] > $fanout} { error "[$net getName] drives [load_count $net] loads" }
    }

    dict for {net length} $touched {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental

    # Antennas are cured with metal bridges, since a diode would be a new cell.
    set route_log ""
    set failed [catch {tee -variable route_log [list detailed_route -bottom_routing_layer $bottom_layer \
        -top_routing_layer $top_layer -bridge_antennas -output_drc $reports/6_1_eco_drc.rpt -verbose 1]} message]
    dict for {net wire} $set_apart { release $net $wire }

    if {$failed} {
        set shut [lmap {line inst} [regexp -all -inline {No access point for ([^/ ]+)/} $route_log] { set inst }]
        if {![llength $shut]} { error $message }
        puts "round $round: no way into [join $shut {, }], set aside"
        end_trial -undo
        lappend blocked {*}$shut
        continue
    }
    set moved [moved_nets]
    if {![llength $moved]} {
        end_trial -keep
        break
    }
    puts "round $round: the router moved [join [lmap net $moved { $net getName }] {, }]"
    end_trial -undo
    lappend held {*}$moved
}
if {$round > $rounds} { error "no round routed the change without moving C0 wires" }

# ==========================================================================
# Checks
# ==========================================================================

check_placement
set faults   [check_wiring]
set antennas [check_antennas -report_file $reports/6_1_eco_antennas.rpt]

# The rule check returns nothing, so its report is read instead.
drt::check_drc -output_file $reports/6_1_eco_check.rpt
set violations [llength [regexp -all -inline -line {^\s*violation type} [exec cat $reports/6_1_eco_check.rpt]]]
if {$faults != 0 || $antennas != 0 || [file size $reports/6_1_eco_check.rpt] > 0} {
    error "after the change: $faults wiring faults, $antennas antenna violations, $violations rule violations"
}

# ==========================================================================
# Record
# ==========================================================================

set record [open $reports/6_1_eco.txt w]

puts $record [format "%-7s %-26s %-17s %s" change spare cell output]
foreach entry $used {
    lassign $entry part inst name
    puts $record [format "%-7s %-26s %-17s %s" $part [$inst getName] [[$inst getMaster] getName] $name]
}
foreach part {a b} {
    set cells [lmap entry [lsearch -all -inline -index 0 $used $part] { [lindex $entry 1] getMaster }]
    set flops [llength [lsearch -all [lmap master $cells { $master getName }] $spare_flop]]
    puts $record [format "change %s: %d gates, %d flops" $part [expr {[llength $cells] - $flops}] $flops]
}

puts $record ""
puts $record [format "%-32s %6s %10s %10s" net loads c0_um c1_um]
set totals {new 0.0 c0_before 0.0 c0_after 0.0}
dict for {net before} $touched {
    set after [expr {[$net getWire] eq "NULL" ? 0.0 : double([[$net getWire] getLength]) / $dbu}]
    set new [string match c1_* [$net getName]]
    if {$new && $before == 0.0} {
        dict set totals new [expr {[dict get $totals new] + $after}]
        puts $record [format "%-32s %6d %10s %10.1f" [$net getName] [load_count $net] - $after]
    } else {
        dict set totals c0_before [expr {[dict get $totals c0_before] + $before}]
        dict set totals c0_after  [expr {[dict get $totals c0_after] + $after}]
        puts $record [format "%-32s %6d %10.1f %10.1f" [$net getName] [load_count $net] $before $after]
    }
}
puts $record [format "new nets %.1f um, C0 nets %.1f um before and %.1f um after, %d nets routed" \
                  [dict get $totals new] [dict get $totals c0_before] [dict get $totals c0_after] [dict size $touched]]
close $record
puts [exec cat $reports/6_1_eco.txt]

write_stage 6_1_fill
