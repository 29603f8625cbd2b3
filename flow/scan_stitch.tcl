proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# the test mux whose output clocks the flop, through buffers and clock gates
proc clock_tree_of {flop roots} {
    set net [[$flop findITerm CLK] getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {[dict exists $roots [$inst getName]]} {
            return [dict get $roots [$inst getName]]
        }
        set input [expr {[$inst findITerm CLK] ne "NULL" ? "CLK" : "A"}]
        set net [[$inst findITerm $input] getNet]
    }
    error "no clock tree reaches [$flop getName]"
}

proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc snake {flops band} {
    set keyed {}
    foreach flop $flops {
        lassign [location $flop] x y
        set row [expr {int($y / $band)}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $flop]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# flops by clock tree
# Chains 0 to 6 take the flops of the core tree and chain 7 those of the system tree, so that no chain
# crosses between the two trees.
set roots [dict create [lindex $clock_roots 0] core [lindex $clock_roots 2] sys]
set core_flops {}
set sys_flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    if {[$inst findITerm CLK] eq "NULL"} {
        error "[$inst getName] is a falling-edge scan flop, which the chains do not order"
    }
    set tree [clock_tree_of $inst $roots]
    lappend ${tree}_flops $inst
}

# order by location
# Flops are ordered in horizontal bands, alternately west to east and back, and the core flops are cut into
# runs of equal length.
set band [expr {int($scan_band * $dbu)}]
set core_order [snake $core_flops $band]
set core_count [expr {$scan_chains - 1}]
set chains {}
for {set chain 0} {$chain < $core_count} {incr chain} {
    set first [expr {$chain * [llength $core_order] / $core_count}]
    set last [expr {($chain + 1) * [llength $core_order] / $core_count - 1}]
    lappend chains [lrange $core_order $first $last]
}
lappend chains [snake $sys_flops $band]

set test_mode_net [port_net $block test_mode]
set gate_master [$db findMaster sky130_fd_sc_hd__and2_1]
set listing [open $::env(OUT)/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set flops [lindex $chains $chain]
    if {![llength $flops]} {
        error "scan chain $chain has no flops"
    }
    # A chain ends on a flop that is no synchronizer's first stage, which would otherwise drive scan_out.
    set last [llength $flops]
    while {[incr last -1] > 0 && [string match *first_stage* [[lindex $flops $last] getName]]} {}
    set flops [concat [lreplace $flops $last $last] [list [lindex $flops $last]]]

    set previous [port_net $block scan_in\[$chain\]]
    foreach flop $flops {
        [$flop findITerm SCD] connect $previous
        set q [$flop findITerm Q]
        if {[$q getNet] eq "NULL"} {
            set net [odb::dbNet_create $block [$flop getName]_q]
            $q connect $net
        }
        set previous [$q getNet]
    }

    # scan_out stays low outside test mode, as the RTL's tie did
    set bterm [$block findBTerm scan_out\[$chain\]]
    set tie_net [$bterm getNet]
    $bterm disconnect
    set out_net [odb::dbNet_create $block scan_out_$chain]
    $bterm connect $out_net
    set gate [odb::dbInst_create $block $gate_master scan_out_gate_$chain]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $test_mode_net
    [$gate findITerm X] connect $out_net
    set pin [lindex [$bterm getBPins] 0]
    set box [$pin getBBox]
    $gate setLocation [expr {max([$box xMin] - 20 * $dbu, 0)}] [expr {[$box yMin] + 15 * $dbu}]
    $gate setPlacementStatus PLACED
    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] <= 1} {
        set ties [lmap iterm [$tie_net getITerms] { $iterm getInst }]
        odb::dbNet_destroy $tie_net
        foreach tie $ties {
            set used [lmap iterm [$tie getITerms] { expr {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} }]
            if {1 ni $used} {
                odb::dbInst_destroy $tie
            }
        }
    }

    set domain [expr {$chain == $scan_sys_chain ? "sys_clk" : "core_clk"}]
    puts $listing "chain $chain $domain [llength $flops] scan_in\[$chain\] scan_out\[$chain\]"
    foreach flop $flops {
        puts $listing "  [$flop getName]"
    }
}
close $listing
puts "scan chains: [join [lmap chain $chains { llength $chain }] { }] flops"
