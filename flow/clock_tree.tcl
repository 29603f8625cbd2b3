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

# the same cell family at another drive strength, if the kit has it
proc with_drive {master drive} {
    set name [regsub {_[0-9]+$} [$master getName] _$drive]
    [ord::get_db] findMaster $name
}

# Copies of a leaf's driver that carry long wires to far macros hang on a drive-8 copy of that driver's own
# driver, which all such copies below it share, so that the inputs of the long-wire cells load no register branch.
proc macro_feed {driver} {
    global macro_feeds
    set upstream [driver_of [input_net $driver]]
    if {![is_tree_cell $upstream]} {
        return [input_net $driver]
    }
    set name [$upstream getName]
    if {![info exists macro_feeds($name)]} {
        set master [with_drive [$upstream getMaster] 8]
        if {$master eq "NULL"} {
            set master [$upstream getMaster]
        }
        set macro_feeds($name) [add_cell $master ${name}_macro_feed [input_net $upstream] {*}[$upstream getLocation]]
    }
    return $macro_feeds($name)
}

# Each SRAM clock pin gets a copy of the register leaf nearest to it, fed from that leaf's own input, so that
# the macro sees the same stages and polarity as the registers there. A macro further than the reach of a
# leaf also gets a copy of the leaf's driver, beside that driver, to carry the long wire. Returns the leaf copy.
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
        set input [add_cell [$driver getMaster] ${name}_trunk [macro_feed $driver] {*}[$driver getLocation]]
        set carried [format ", with a copy of %s" [$driver getName]]
    }
    move_iterm $pin [add_cell [$best getMaster] ${name}_leaf $input $x $y]
    puts [format "clock tree: %s hangs on a copy of %s, %.0f um away%s" [[$pin getInst] getName]/[[$pin getMTerm] getName] \
        [$best getName] [expr {$nearest / double($dbu)}] $carried]
    return ${name}_leaf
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

# The gated tree is built apart from the register tree, so nothing balances the two. A delay cell ahead of the
# gate, or none, and the drive of the gated tree's first cell are chosen among the candidates so that the mean
# arrival of the gated registers comes nearest to that of the other registers. The first cell is sized as well
# because one delay cell, about 0.2 ns at the slow corner, is too coarse a step on its own.
proc balance_gate {gate root candidates drives} {
    set block [ord::get_db_block]
    set gated_net [[[$gate getInst] findITerm GCLK] getNet]
    set gated [registers_below $gated_net]
    set others [registers_below $root 0]
    set first ""
    foreach sink [clock_sinks $gated_net] {
        if {[is_tree_cell [$sink getInst]]} {
            set first [$sink getInst]
        }
    }
    set masters [expr {$first eq "" ? {{}} : [lmap drive $drives { with_drive [$first getMaster] $drive }]}]
    set name [string map {. _} [[$gate getInst] getName]]_delay
    set best_gap ""
    foreach master $masters {
        if {$master eq "NULL"} continue
        if {$master ne ""} {
            $first swapMaster $master
        }
        foreach candidate [concat {{}} $candidates] {
            if {$candidate ne ""} {
                set net [add_cell [[ord::get_db] findMaster $candidate] $name $root {*}[[$gate getInst] getLocation]]
                move_iterm $gate $net
            }
            estimate_parasitics -placement
            set gap [expr {[mean_late_arrival $others] - [mean_late_arrival $gated]}]
            if {$best_gap eq "" || abs($gap) < abs($best_gap)} {
                set best_gap $gap
                set best [list $master $candidate]
            }
            if {$candidate ne ""} {
                move_iterm $gate $root
                odb::dbInst_destroy [$block findInst $name]
                odb::dbNet_destroy $net
            }
        }
    }
    lassign $best master candidate
    if {$master ne ""} {
        $first swapMaster $master
    }
    if {$candidate ne ""} {
        move_iterm $gate [add_cell [[ord::get_db] findMaster $candidate] $name $root {*}[[$gate getInst] getLocation]]
    }
    estimate_parasitics -placement
    puts [format "clock tree: gated registers of %s %.3f ns from the others, with %s ahead of the gate and %s after it" \
        [[$gate getInst] getName] $best_gap [expr {$candidate eq "" ? "nothing" : $candidate}] \
        [expr {$master eq "" ? "no tree cell" : [$master getName]}]]
}

# A leaf copy drives a single SRAM pin, so the macro comes early. Each is resized, together with its trunk
# copy where it has one, to the drives among the candidates that bring the pin's late arrival nearest the mean
# of the registers of its tree.
proc balance_macro {pin leaf_name target leaf_drives trunk_drives} {
    set block [ord::get_db_block]
    set leaf [$block findInst $leaf_name]
    set trunk [$block findInst [regsub {_leaf$} $leaf_name _trunk]]
    set cells [list $leaf $leaf_drives]
    if {$trunk ne "NULL"} {
        lappend cells $trunk $trunk_drives
    }
    set choices {{}}
    foreach {cell drives} $cells {
        set longer {}
        foreach choice $choices {
            foreach drive $drives {
                set master [with_drive [$cell getMaster] $drive]
                if {$master ne "NULL"} {
                    lappend longer [concat $choice [list $cell $master]]
                }
            }
        }
        set choices $longer
    }
    set best ""
    foreach choice $choices {
        foreach {cell master} $choice {
            $cell swapMaster $master
        }
        estimate_parasitics -placement
        set gap [expr {[get_property [get_pins $pin] arrival_max_rise] - $target}]
        if {$best eq "" || abs($gap) < abs($best_gap)} {
            set best $choice
            set best_gap $gap
        }
    }
    foreach {cell master} $best {
        $cell swapMaster $master
    }
    estimate_parasitics -placement
    puts [format "clock tree: %s %.3f ns from the mean of its registers, with %s" $pin $best_gap \
        [join [lmap {cell master} $best { $master getName }] " and "]]
}
