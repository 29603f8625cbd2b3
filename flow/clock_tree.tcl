proc clock_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

proc move_iterm {iterm net} {
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    if {$net ne "NULL"} {
        $iterm connect $net
    }
    $inst setDoNotTouch $kept
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "[$net getName] has no driver"
}

proc is_clock_gate {iterm} {
    string match *dlclkp* [[[$iterm getInst] getMaster] getName]
}

proc is_tree_cell {inst} {
    regexp {__clk(buf|inv)_} [[$inst getMaster] getName]
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# tree cells below a net whose outputs drive registers
proc leaf_cells {net} {
    set leaves {}
    foreach sink [clock_sinks $net] {
        set inst [$sink getInst]
        if {![is_tree_cell $inst]} continue
        set below [[output_of $inst] getNet]
        set registers 0
        foreach load [clock_sinks $below] {
            if {![is_tree_cell [$load getInst]] && ![[[$load getInst] getMaster] isBlock]} {
                incr registers
            }
        }
        if {$registers} {
            lappend leaves $inst
        }
        lappend leaves {*}[leaf_cells $below]
    }
    return $leaves
}

proc distance {first second} {
    expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc add_cell {master name input x y} {
    set block [ord::get_db_block]
    set copy [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [output_of $copy] connect $net
    foreach iterm [$copy getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $input
        }
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    return $net
}

# Each SRAM clock pin gets a copy of the register leaf nearest to it, fed from that leaf's own input, so that
# the macro sees the same stages and polarity as the registers there. A macro further than the reach of a
# leaf also gets a copy of the leaf's driver, beside that driver, to carry the long wire.
proc hang_macro {pin root reach} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign [$pin getAvgXY] found x y
    set best NULL
    foreach leaf [leaf_cells $root] {
        set gap [distance [list $x $y] [$leaf getLocation]]
        if {$best eq "NULL" || $gap < $nearest} {
            set best $leaf
            set nearest $gap
        }
    }
    set name [string map {. _ / _} [[$pin getInst] getName]_[[$pin getMTerm] getName]]
    set input [input_net $best]
    set driver [driver_of $input]
    set carried ""
    if {$nearest > $reach * $dbu && [is_tree_cell $driver]} {
        set input [add_cell [$driver getMaster] ${name}_trunk [input_net $driver] {*}[$driver getLocation]]
        set carried [format ", with a copy of %s" [$driver getName]]
    }
    move_iterm $pin [add_cell [$best getMaster] ${name}_leaf $input $x $y]
    puts [format "clock tree: %s hangs on a copy of %s, %.0f um away%s" [[$pin getInst] getName]/[[$pin getMTerm] getName] \
        [$best getName] [expr {$nearest / double($dbu)}] $carried]
}

# register clock pins below a net, through the tree cells and, if asked, through clock gates
proc registers_below {net {through_gates 1}} {
    set names {}
    foreach sink [clock_sinks $net] {
        set inst [$sink getInst]
        if {[is_tree_cell $inst] || ($through_gates && [is_clock_gate $sink])} {
            lappend names {*}[registers_below [[output_of $inst] getNet] $through_gates]
        } elseif {![[$inst getMaster] isBlock] && ![is_clock_gate $sink]} {
            lappend names [$inst getName]
        }
    }
    return $names
}

proc mean_late_arrival {names} {
    set wanted [dict create]
    foreach name $names {
        dict set wanted $name 1
    }
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock_pins] {
        if {[dict exists $wanted [get_name [$pin instance]]]} {
            set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
            incr count
        }
    }
    expr {$sum / $count}
}

# The gated tree is built apart from the register tree, so nothing balances the two. Where the gated registers
# come early, the delay cell among the candidates that brings their mean arrival nearest to that of the other
# registers goes in ahead of the gate.
proc balance_gate {gate root candidates} {
    set block [ord::get_db_block]
    set gated [registers_below [[[$gate getInst] findITerm GCLK] getNet]]
    set others [registers_below $root 0]
    set main [mean_late_arrival $others]
    set best_gap [expr {$main - [mean_late_arrival $gated]}]
    set best ""
    set name [string map {. _} [[$gate getInst] getName]]_delay
    foreach candidate $candidates {
        set net [add_cell [[ord::get_db] findMaster $candidate] $name $root {*}[[$gate getInst] getLocation]]
        move_iterm $gate $net
        estimate_parasitics -placement
        set gap [expr {[mean_late_arrival $others] - [mean_late_arrival $gated]}]
        if {abs($gap) < abs($best_gap)} {
            set best_gap $gap
            set best $candidate
        }
        move_iterm $gate $root
        odb::dbInst_destroy [$block findInst $name]
        odb::dbNet_destroy $net
    }
    if {$best ne ""} {
        move_iterm $gate [add_cell [[ord::get_db] findMaster $best] $name $root {*}[[$gate getInst] getLocation]]
        estimate_parasitics -placement
    }
    puts [format "clock tree: gated registers of %s %.3f ns from the others, with %s ahead of the gate" \
        [[$gate getInst] getName] $best_gap [expr {$best eq "" ? "nothing" : $best}]]
}
