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

# tree cells below a net whose outputs drive registers, not gates or macros
proc leaf_cells {net} {
    set leaves {}
    foreach sink [clock_sinks $net] {
        set inst [$sink getInst]
        if {![is_tree_cell $inst]} continue
        set below [[output_of $inst] getNet]
        set registers 0
        foreach load [clock_sinks $below] {
            if {![is_tree_cell [$load getInst]] && ![[[$load getInst] getMaster] isBlock] && ![is_clock_gate $load]} {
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

proc is_inverter {inst} {
    string match *inv* [[$inst getMaster] getName]
}

# clock pins of the registers below a gate, for arrival queries
proc register_pins {net} {
    set pins {}
    foreach name [registers_below $net 0] {
        lappend pins [get_pins $name/CLK]
    }
    return $pins
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    expr {$sum / [llength $pins]}
}

# Delay cells go ahead of a clock input, one at a time, each the longest whose expected delay fits the gap
# between the target and the mean arrival at the pins below, until the gap is under the tolerance. Each cell's
# delay is read back from the timer and kept for the next.
proc delay_ahead {iterm pins target masters tolerance} {
    global delay_of
    set block [ord::get_db_block]
    set inst [$iterm getInst]
    set base [string map {. _ \\ {} [ _ ] _} [$inst getName]]_delay
    set chain {}
    set gap [expr {$target - [mean_arrival $pins]}]
    while {$gap > $tolerance && [llength $chain] < 12} {
        set chosen ""
        foreach master $masters {
            if {$delay_of($master) <= $gap + $tolerance / 2} {
                set chosen $master
                break
            }
        }
        if {$chosen eq ""} break
        for {set index 0} {[$block findInst ${base}_$index] ne "NULL"} {incr index} {}
        set name ${base}_$index
        set net [add_cell [[ord::get_db] findMaster $chosen] $name [$iterm getNet] {*}[$inst getLocation]]
        move_iterm $iterm $net
        lappend chain $chosen
        estimate_parasitics -placement
        set delay_of($chosen) [expr {[get_property [get_pins $name/X] arrival_max_rise] -
                                     [get_property [get_pins $name/A] arrival_max_rise]}]
        set gap [expr {$target - [mean_arrival $pins]}]
    }
    puts [format "clock tree: %s, %d sinks, %.3f ns from the target, with %s ahead" [$inst getName] \
        [llength $pins] [expr {-$gap}] [expr {$chain eq "" ? "nothing" : [join $chain " "]}]]
}

# The net above a leaf where the tree has the leaf's polarity again after a pair of inverters, or the highest
# net of that polarity below the root gate.
proc pair_above {leaf} {
    set net [input_net $leaf]
    set inverters [expr {[is_inverter $leaf] ? 1 : 0}]
    set best ""
    while 1 {
        set driver [driver_of $net]
        if {![is_tree_cell $driver]} break
        if {$inverters % 2 == 0} {
            set best $net
            if {$inverters >= 2} break
        }
        if {[is_inverter $driver]} {
            incr inverters
        }
        set net [input_net $driver]
    }
    if {$best eq "" && $inverters % 2 == 0} {
        set best $net
    }
    return $best
}

# Each SRAM port gate stands beside its macro pin and takes its clock from a copy of the tree cell that drives
# the net an inverter pair above the register leaf nearest the pin, placed beside that cell, so that the gate
# takes the place of the pair and the long wire loads no register branch. Returns the copy.
proc hang_port_gate {gate root} {
    set block [ord::get_db_block]
    set inst [$gate getInst]
    set macro_pin ""
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set macro_pin $iterm
        }
    }
    lassign [$macro_pin getAvgXY] found x y
    set best NULL
    foreach leaf [leaf_cells $root] {
        set gap [distance [list $x $y] [$leaf getLocation]]
        if {$best eq "NULL" || $gap < $nearest} {
            set best $leaf
            set nearest $gap
        }
    }
    set source [pair_above $best]
    if {$source eq ""} {
        error "no net of the leaf's polarity above [$best getName]"
    }
    set driver [driver_of $source]
    set name [string map {. _} [$inst getName]]_feed
    set feed [add_cell [$driver getMaster] $name [input_net $driver] {*}[$driver getLocation]]
    move_iterm $gate $feed
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set dbu [$block getDbUnitsPerMicron]
    puts [format "clock tree: %s hangs on a copy of %s above %s, %.0f um from the pin" [$inst getName] \
        [$driver getName] [$best getName] [expr {$nearest / double($dbu)}]]
    return $name
}

# A port gate and its feed are resized together to the drives that bring the macro pin's late arrival nearest
# the target. Returns the macro pin.
proc balance_port_gate {gate feed_name target gate_drives feed_drives} {
    set block [ord::get_db_block]
    set inst [$gate getInst]
    set feed [$block findInst $feed_name]
    set macro_pin ""
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set macro_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
    }
    set best ""
    foreach gate_drive $gate_drives {
        set gate_master [with_drive [$inst getMaster] $gate_drive]
        if {$gate_master eq "NULL"} continue
        foreach feed_drive $feed_drives {
            set feed_master [with_drive [$feed getMaster] $feed_drive]
            if {$feed_master eq "NULL"} continue
            $inst swapMaster $gate_master
            $feed swapMaster $feed_master
            estimate_parasitics -placement
            set gap [expr {[get_property [get_pins $macro_pin] arrival_max_rise] - $target}]
            if {$best eq "" || abs($gap) < abs($best_gap)} {
                set best [list $gate_master $feed_master]
                set best_gap $gap
            }
        }
    }
    lassign $best gate_master feed_master
    $inst swapMaster $gate_master
    $feed swapMaster $feed_master
    estimate_parasitics -placement
    puts [format "clock tree: %s %.3f ns from the target, with %s and %s" $macro_pin $best_gap \
        [$gate_master getName] [$feed_master getName]]
    return $macro_pin
}

proc drives_macro {inst} {
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            return 1
        }
    }
    return 0
}

proc centre_of_sinks {net} {
    set x 0.0
    set y 0.0
    set count 0
    foreach sink [clock_sinks $net] {
        lassign [[$sink getInst] getLocation] sink_x sink_y
        set x [expr {$x + $sink_x}]
        set y [expr {$y + $sink_y}]
        incr count
    }
    list [expr {round($x / $count)}] [expr {round($y / $count)}]
}

# A tree of buffers to the pins, by halving them along the longer side of their box until a group fits the
# fanout, with each buffer at the centre of what it drives. Returns the top buffer, whose input is left open.
proc buffer_tree {pins fanout master name} {
    set block [ord::get_db_block]
    set places {}
    foreach pin $pins {
        lassign [$pin getAvgXY] found x y
        lappend places [list $pin $x $y]
    }
    if {[llength $pins] <= $fanout} {
        set children $places
    } else {
        set xs [lmap place $places { lindex $place 1 }]
        set ys [lmap place $places { lindex $place 2 }]
        set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set sorted [lsort -real -index [expr {$wide >= $tall ? 1 : 2}] $places]
        set size [expr {int(ceil([llength $sorted] / double($fanout)))}]
        set children {}
        for {set first 0; set part 0} {$first < [llength $sorted]} {incr first $size; incr part} {
            set group [lmap place [lrange $sorted $first [expr {$first + $size - 1}]] { lindex $place 0 }]
            set child [buffer_tree $group $fanout $master ${name}_$part]
            lassign [$child getLocation] x y
            lappend children [list [$child findITerm A] $x $y]
        }
    }
    set x 0.0
    set y 0.0
    foreach child $children {
        set x [expr {$x + [lindex $child 1]}]
        set y [expr {$y + [lindex $child 2]}]
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    foreach child $children {
        move_iterm [lindex $child 0] $net
    }
    $buffer setLocation [expr {round($x / [llength $children])}] [expr {round($y / [llength $children])}]
    $buffer setPlacementStatus PLACED
    return $buffer
}
