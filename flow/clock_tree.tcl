# Placement parasitics are estimated again after each change, unless a stage has read extracted ones.
set ::clock_estimate 1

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

proc is_gate_cell {inst} {
    string match *dlclkp* [[$inst getMaster] getName]
}

# A clock buffer or inverter that drives a net. The antenna repair can hang a clkinv_1 on a long clock net as a
# load alone, with its output open; that one is a load, not a tree cell.
proc is_tree_cell {inst} {
    if {![regexp {__clk(buf|inv)_} [[$inst getMaster] getName]]} {
        return 0
    }
    set output [output_of $inst]
    expr {$output ne "NULL" && [$output getNet] ne "NULL"}
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# the clock input of a tree cell or a clock gate
proc clock_input {inst} {
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL"} {
        return $clock
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    error "[$inst getName] has no clock input"
}

proc input_net {inst} {
    [clock_input $inst] getNet
}

proc drives_macro {inst} {
    foreach iterm [[[output_of $inst] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            return 1
        }
    }
    return 0
}

# register leaves of a tree: the clock gates below a net, through the tree cells, that drive registers
proc leaf_cells {net} {
    set leaves {}
    foreach sink [clock_sinks $net] {
        set inst [$sink getInst]
        if {[is_tree_cell $inst]} {
            lappend leaves {*}[leaf_cells [[output_of $inst] getNet]]
        } elseif {[is_clock_gate $sink] && ![drives_macro $inst] && ![string match spare_* [$inst getName]]} {
            lappend leaves $inst
        }
    }
    return $leaves
}

proc distance {first second} {
    expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}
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

# a clock gate with its clock, enable and test enable nets, driving a new net
proc add_gate {master name clock enable test x y} {
    set block [ord::get_db_block]
    set gate [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$gate findITerm GCLK] connect $net
    [$gate findITerm CLK] connect $clock
    [$gate findITerm GATE] connect $enable
    [$gate findITerm SCE] connect $test
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    return $gate
}

proc tie_high {master name x y} {
    set block [ord::get_db_block]
    set tie [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_high]
    [$tie findITerm HI] connect $net
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    $tie setDoNotTouch 1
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
        } elseif {![[$inst getMaster] isBlock] && ![is_clock_gate $sink] && [[$sink getMTerm] getName] eq "CLK"} {
            lappend names [$inst getName]
        }
    }
    return $names
}

proc location_of {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    list $x $y
}

proc centre_of {iterms} {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        lassign [location_of $iterm] item_x item_y
        set x [expr {$x + $item_x}]
        set y [expr {$y + $item_y}]
    }
    list [expr {round($x / [llength $iterms])}] [expr {round($y / [llength $iterms])}]
}

# the load of a leaf on its pins, estimated from their count and box
proc leaf_load {iterms} {
    global clock_leaf_pin_cap clock_leaf_wire_cap
    set xs [lmap iterm $iterms { lindex [location_of $iterm] 0 }]
    set ys [lmap iterm $iterms { lindex [location_of $iterm] 1 }]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] -
        [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    expr {[llength $iterms] * $clock_leaf_pin_cap + $box * $clock_leaf_wire_cap}
}

proc box_fits {iterms span} {
    set xs [lmap iterm $iterms { lindex [location_of $iterm] 0 }]
    set ys [lmap iterm $iterms { lindex [location_of $iterm] 1 }]
    expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] <= $span &&
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] <= $span}
}

# Clock pins split into leaves by halving their box along its longer side, each part taking its share of the
# leaves, until a part holds at most count pins and load within span on either side.
proc leaf_groups {iterms count load span} {
    set places [lmap iterm $iterms { concat [list $iterm] [location_of $iterm] }]
    set xs [lmap place $places { lindex $place 1 }]
    set ys [lmap place $places { lindex $place 2 }]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set parts [expr {max(int(ceil([llength $iterms] / double($count))), int(ceil([leaf_load $iterms] / $load)))}]
    if {[llength $iterms] == 1 || ($parts < 2 && $wide <= $span && $tall <= $span)} {
        return [list $iterms]
    }
    set parts [expr {max($parts, 2)}]
    set sorted [lsort -real -index [expr {$wide >= $tall ? 1 : 2}] $places]
    set first [expr {int(round([llength $sorted] * ($parts / 2) / double($parts)))}]
    set first [expr {max(1, min($first, [llength $sorted] - 1))}]
    set low [lmap place [lrange $sorted 0 [expr {$first - 1}]] { lindex $place 0 }]
    set high [lmap place [lrange $sorted $first end] { lindex $place 0 }]
    concat [leaf_groups $low $count $load $span] [leaf_groups $high $count $load $span]
}

# A leaf of a few registers joins its nearest neighbour where the two fit one leaf within half as much span again.
proc merge_small_groups {groups count load span} {
    set small [expr {max(1, $count / 3)}]
    set changed 1
    while {$changed} {
        set changed 0
        for {set index 0} {$index < [llength $groups]} {incr index} {
            set group [lindex $groups $index]
            if {[llength $group] > $small} continue
            set centre [centre_of $group]
            set best -1
            for {set other 0} {$other < [llength $groups]} {incr other} {
                if {$other == $index} continue
                set joined [concat $group [lindex $groups $other]]
                if {[llength $joined] > $count || [leaf_load $joined] > $load || ![box_fits $joined [expr {1.5 * $span}]]} {
                    continue
                }
                set gap [distance $centre [centre_of [lindex $groups $other]]]
                if {$best < 0 || $gap < $nearest} {
                    set best $other
                    set nearest $gap
                }
            }
            if {$best >= 0} {
                lset groups $best [concat [lindex $groups $best] $group]
                set groups [lreplace $groups $index $index]
                set changed 1
                break
            }
        }
    }
    return $groups
}

proc mean_late_arrival {names} {
    set sum 0.0
    foreach name $names {
        set sum [expr {$sum + [get_property [get_pins $name/CLK] arrival_max_rise]}]
    }
    expr {$sum / [llength $names]}
}

# A copy of the tree cell above the bank's leaves, for a sink that hangs on its own branch: one level higher,
# to keep the copy's input load off the leaves' net.
proc branch_feed {driver} {
    global branch_feeds
    set upstream [driver_of [input_net $driver]]
    if {![is_tree_cell $upstream]} {
        return [input_net $driver]
    }
    set name [$upstream getName]
    if {![info exists branch_feeds($name)]} {
        set master [with_drive [$upstream getMaster] 8]
        if {$master eq "NULL"} {
            set master [$upstream getMaster]
        }
        set branch_feeds($name) [add_cell $master ${name}_feed [input_net $upstream] {*}[$upstream getLocation]]
    }
    return $branch_feeds($name)
}

# A port gate or a spare leaf takes its clock where the nearest register leaf does, at the input of that leaf.
# Beyond the reach it gets a copy of the leaf's driver beside that driver to carry the long wire, fed one level
# higher. Returns the copy, or an empty string.
# the macro clock pin that a port gate drives
proc macro_pin_of {gate} {
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            return $iterm
        }
    }
    error "[$gate getName] drives no macro"
}

proc hang_on_tree {iterm leaves reach} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set place [[$iterm getInst] getLocation]
    set best NULL
    foreach leaf $leaves {
        set gap [distance $place [$leaf getLocation]]
        if {$best eq "NULL" || $gap < $nearest} {
            set best $leaf
            set nearest $gap
        }
    }
    set input [input_net $best]
    set driver [driver_of $input]
    set trunk ""
    if {$nearest > $reach * $dbu && [is_tree_cell $driver]} {
        set trunk [string map {. _ / _} [[$iterm getInst] getName]]_trunk
        set input [add_cell [$driver getMaster] $trunk [branch_feed $driver] {*}[$driver getLocation]]
    }
    move_iterm $iterm $input
    puts [format "clock tree: %s hangs beside %s, %.0f um away%s" [[$iterm getInst] getName] [$best getName] \
        [expr {$nearest / double($dbu)}] [expr {$trunk eq "" ? "" : ", on a copy of [$driver getName]"}]]
    return $trunk
}

# The cells on a sink's branch are resized together to the drives that bring the pin's late arrival nearest
# the target.
proc size_to_target {pin cells target} {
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
            swap_kept $cell $master
        }
        if {$::clock_estimate} {
            estimate_parasitics -placement
        }
        set gap [expr {[get_property [get_pins $pin] arrival_max_rise] - $target}]
        if {$best eq "" || abs($gap) < abs($best_gap)} {
            set best $choice
            set best_gap $gap
        }
    }
    foreach {cell master} $best {
        swap_kept $cell $master
    }
    if {$::clock_estimate} {
        estimate_parasitics -placement
    }
    puts [format "clock tree: %s %.3f ns from the mean of its registers, with %s" $pin $best_gap \
        [join [lmap {cell master} $best { $master getName }] " and "]]
    return $best_gap
}

# A sink cell sized alone, and then with a buffer of the given kind ahead of it, sized with it; the buffer stays
# only if it brings the pin nearer the target.
proc size_with_buffer {pin cell drives others buffer buffer_drives target} {
    set block [ord::get_db_block]
    set alone [size_to_target $pin [concat [list $cell $drives] $others] $target]
    set clock [$cell findITerm CLK]
    set input [$clock getNet]
    set name [string map {. _ / _} [$cell getName]]_feed
    move_iterm $clock [add_cell [[ord::get_db] findMaster $buffer] $name $input {*}[$cell getLocation]]
    set feed [$block findInst $name]
    set buffered [size_to_target $pin [concat [list $cell $drives $feed $buffer_drives] $others] $target]
    if {abs($buffered) >= abs($alone)} {
        set net [[output_of $feed] getNet]
        move_iterm $clock $input
        odb::dbInst_destroy $feed
        odb::dbNet_destroy $net
        size_to_target $pin [concat [list $cell $drives] $others] $target
    }
}

# Each cell is resized, one at a time, to the drive among those given that brings the late arrival at the outputs
# of the leaves below it nearest the target, by the worst of them, keeping the slew at the leaves' loads within
# the limit.
proc leaf_outputs {inst} {
    if {[is_gate_cell $inst]} {
        return [list [get_pins [$inst getName]/GCLK]]
    }
    set pins {}
    foreach sink [clock_sinks [[output_of $inst] getNet]] {
        set below [$sink getInst]
        if {[is_clock_gate $sink] && ![drives_macro $below] && ![string match spare_* [$below getName]]} {
            lappend pins [get_pins [$below getName]/GCLK]
        } elseif {[is_tree_cell $below]} {
            lappend pins {*}[leaf_outputs $below]
        }
    }
    return $pins
}

# the tree cells below a net, those nearest the leaves first
proc tree_levels {net} {
    set levels {}
    foreach sink [clock_sinks $net] {
        set inst [$sink getInst]
        if {![is_tree_cell $inst]} continue
        set below [tree_levels [[output_of $inst] getNet]]
        lappend below [list $inst]
        for {set level 0} {$level < [llength $below]} {incr level} {
            if {$level < [llength $levels]} {
                lset levels $level [concat [lindex $levels $level] [lindex $below $level]]
            } else {
                lappend levels [lindex $below $level]
            }
        }
    }
    return $levels
}

# the longest delay of the leaf gates whose outputs are given, from clock input to output
proc worst_leaf_delay {outputs} {
    set worst 0.0
    foreach output $outputs {
        set clock [get_pins [string range [get_full_name $output] 0 end-4]CLK]
        set worst [expr {max($worst, [get_property $output arrival_max_rise] - [get_property $clock arrival_max_rise])}]
    }
    return $worst
}
# Each tree cell just above the leaves whose loads see a slower edge than the limit is upsized, a drive at a time,
# until they no longer do. Returns the cells resized.
proc repair_leaf_slews {root drives slew_limit} {
    set resized {}
    foreach inst [lindex [tree_levels $root] 0] {
        set output [get_pins [$inst getName]/[[[output_of $inst] getMTerm] getName]]
        if {[worst_load_slew [list $output]] <= $slew_limit} continue
        set start [$inst getMaster]
        set best $start
        set best_slew [worst_load_slew [list $output]]
        foreach drive $drives {
            set master [with_drive $start $drive]
            if {$master eq "NULL" || [$master getWidth] <= [$best getWidth]} continue
            swap_kept $inst $master
            set slew [worst_load_slew [list $output]]
            if {$slew < $best_slew} {
                set best $master
                set best_slew $slew
            }
            if {$slew <= $slew_limit} break
        }
        swap_kept $inst $best
        if {$best ne $start} {
            lappend resized $inst
        }
    }
    if {$::clock_estimate} {
        estimate_parasitics -placement
    }
    return $resized
}
# a leaf gate's own delay at the slow corner, from its clock input to its output; zero for a tree cell
proc leaf_delay {inst} {
    if {![is_gate_cell $inst]} {
        return 0.0
    }
    expr {[get_property [get_pins [$inst getName]/GCLK] arrival_max_rise]
        - [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]}
}
proc worst_load_slew {outputs} {
    set slew 0.0
    foreach output $outputs {
        foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
            set slew [expr {max($slew, [get_property $load slew_max_rise])}]
        }
    }
    return $slew
}

proc size_toward {cells drives target slew_limit {bounds {}}} {
    set moved 0
    foreach inst $cells {
        set outputs [leaf_outputs $inst]
        if {![llength $outputs]} continue
        set start [$inst getMaster]
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        set best $start
        set best_gap [output_gap $outputs $target $bounds]
        set start_delay [worst_leaf_delay $outputs]
        foreach drive $drives {
            set master [with_drive $start $drive]
            if {$master eq "NULL" || $master eq $start} continue
            $inst swapMaster $master
            set gap [output_gap $outputs $target $bounds]
            set delay [worst_leaf_delay $outputs]
            # a leaf is slowed toward the target, by its own size or its driver's edge, only within the sizing
            # delay, which leaves room below the leaves' budget for the steps after
            set slow [expr {$delay > $::clock_leaf_split_delay && $delay > $start_delay}]
            if {$gap < $best_gap - 0.005 && [worst_load_slew $outputs] <= $slew_limit && !$slow} {
                set best $master
                set best_gap $gap
            }
        }
        $inst swapMaster $best
        $inst setDoNotTouch $kept
        if {$best ne $start} {
            incr moved
        }
    }
    return $moved
}

# The worst distance of the outputs from the target or, given bounds, the distance of their mean, as long as none
# leaves the bounds.
proc output_gap {outputs target bounds} {
    set arrivals [lmap output $outputs { get_property $output arrival_max_rise }]
    if {![llength $bounds]} {
        return [tcl::mathfunc::max {*}[lmap arrival $arrivals { expr {abs($arrival - $target)} }]]
    }
    lassign $bounds low high
    if {[tcl::mathfunc::min {*}$arrivals] < $low || [tcl::mathfunc::max {*}$arrivals] > $high} {
        return inf
    }
    expr {abs([tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $target)}
}


# the buffer that size_with_buffer left ahead of a cell, with its drives, if any
proc branch_feed_of {inst drives} {
    set feed [[ord::get_db_block] findInst [string map {. _ / _} [$inst getName]]_feed]
    expr {$feed eq "NULL" ? {} : [list $feed $drives]}
}

proc leaf_net_load {net} {
    with_output_to_variable text { report_net -digits 4 [$net getName] }
    if {![regexp {Total capacitance: ([0-9.]+)(-([0-9.]+))?} $text -> low - high]} {
        error "no capacitance reported for [$net getName]"
    }
    expr {$high eq "" ? $low : $high}
}

proc swap_kept {inst master} {
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster $master
    $inst setDoNotTouch $kept
}

# The leaves and the port gate and spare branches of each root, resized toward their targets on the parasitics in
# hand. Returns the cells whose size changed.
proc balance_leaves {roots leaf_drives target_share slew_limit branch_drives feed_drives trunk_drives late} {
    set block [ord::get_db_block]
    set before [dict create]
    foreach inst [$block getInsts] {
        if {[is_gate_cell $inst] || [is_tree_cell $inst]} {
            dict set before [$inst getName] [[$inst getMaster] getName]
        }
    }
    foreach root $roots {
        set leaves [leaf_cells $root]
        set arrivals [lsort -real [lmap leaf $leaves { get_property [get_pins [$leaf getName]/GCLK] arrival_max_rise }]]
        set target [lindex $arrivals [expr {int([llength $arrivals] * $target_share)}]]
        size_toward $leaves $leaf_drives $target $slew_limit
        set mean [mean_late_arrival [registers_below $root]]
        foreach gate [hung_gates $root] {
            set pin [hung_pin $gate]
            set cells [concat [list $gate $branch_drives] [branch_feed_of $gate $feed_drives]]
            set trunk [$block findInst [string map {. _ / _} [$gate getName]]_trunk]
            if {$trunk ne "NULL"} {
                lappend cells $trunk $trunk_drives
            }
            set gap [size_to_target $pin $cells $mean]
            set feed [branch_feed_of $gate $feed_drives]
            if {$gap > $late && [llength $feed]} {
                set feed [lindex $feed 0]
                set net [[output_of $feed] getNet]
                move_iterm [$gate findITerm CLK] [input_net $feed]
                odb::dbInst_destroy $feed
                odb::dbNet_destroy $net
                size_to_target $pin [lreplace $cells 2 3] $mean
            }
        }
    }
    set changed {}
    dict for {name master} $before {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
            lappend changed $name
        }
    }
    return $changed
}

# port gates and spare leaves below a root
proc hung_gates {net} {
    set gates {}
    foreach sink [clock_sinks $net] {
        set inst [$sink getInst]
        if {[is_tree_cell $inst]} {
            lappend gates {*}[hung_gates [[output_of $inst] getNet]]
        } elseif {[is_clock_gate $sink] && ([drives_macro $inst] || [string match spare_* [$inst getName]])} {
            lappend gates $inst
        }
    }
    return $gates
}

# the macro pin of a port gate, or the first flop of a spare leaf
proc hung_pin {gate} {
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal] && ([[[$iterm getInst] getMaster] isBlock] || [[$iterm getMTerm] getName] eq "CLK")} {
            return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
    }
    error "[$gate getName] drives no clock pin"
}

# the clock pins below a hung gate: a macro pin or a spare group's flops
proc hung_pins {gate} {
    set pins {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal] && ([[[$iterm getInst] getMaster] isBlock] || [[$iterm getMTerm] getName] eq "CLK")} {
            lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
    return $pins
}

# The sinks of a tree grouped by the tree cell that drives their leaf; the hung gates' pins join the group "",
# which counts in the spread but is never resized.
proc end_groups {root} {
    set groups [dict create]
    foreach leaf [leaf_cells $root] {
        set driver [driver_of [input_net $leaf]]
        set key [expr {[is_tree_cell $driver] ? [$driver getName] : ""}]
        foreach name [registers_below [[output_of $leaf] getNet] 0] {
            dict lappend groups $key [get_pins $name/CLK]
        }
    }
    foreach gate [hung_gates $root] {
        foreach pin [hung_pins $gate] {
            dict lappend groups "" $pin
        }
    }
    return $groups
}

# The spread of a tree's sinks, with the groups within the window of either end. It is taken between late
# arrivals, because with both corners loaded the early arrival is the fast corner's; the early arrival at the slow
# corner follows the late one along the same path.
proc end_spread {groups window} {
    set lates [dict create]
    set earlies [dict create]
    dict for {key pins} $groups {
        dict set lates $key [tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin arrival_max_rise }]]
        dict set earlies $key [tcl::mathfunc::min {*}[lmap pin $pins { get_property $pin arrival_max_rise }]]
    }
    set latest [tcl::mathfunc::max {*}[dict values $lates]]
    set earliest [tcl::mathfunc::min {*}[dict values $earlies]]
    set late_keys [dict keys [dict filter $lates script {key value} { expr {$value > $latest - $window} }]]
    set early_keys [dict keys [dict filter $earlies script {key value} { expr {$value < $earliest + $window} }]]
    list [expr {$latest - $earliest}] $late_keys $early_keys
}

# the next drive of a cell's family up (step 1) or down (step -1) among the drives given
proc next_drive {master drives step} {
    regexp {_([0-9]+)$} [$master getName] -> drive
    set sorted [lsort -integer $drives]
    set index [lsearch -exact $sorted $drive]
    if {$index < 0} {
        return NULL
    }
    set next [lindex $sorted [expr {$index + $step}]]
    expr {$next eq "" || $index + $step < 0 ? "NULL" : [with_drive $master $next]}
}

# The resizing of one step at one end: the tree cells given (level 0) or the tree cells that drive them (level 1),
# each one drive larger (step 1) or smaller (step -1), as a list of cell, old master and new master. Hung branches,
# kept cells and cells without such a drive are left as they are.
proc end_moves {keys drives step level} {
    set block [ord::get_db_block]
    set cells {}
    foreach key $keys {
        if {$key eq ""} {
            continue
        }
        set inst [$block findInst $key]
        if {$level} {
            set inst [driver_of [input_net $inst]]
            if {![is_tree_cell $inst]} {
                continue
            }
        }
        lappend cells $inst
    }
    set moves {}
    foreach inst [lsort -unique $cells] {
        set master [next_drive [$inst getMaster] $drives $step]
        if {$master eq "NULL" || [$inst isDoNotTouch]} {
            continue
        }
        lappend moves $inst [$inst getMaster] $master
    }
    return $moves
}

# The ends of each tree, on the parasitics in hand. The tree cells above the leaves nearest the late end are made
# one drive larger, and those nearest the early end one drive smaller, a step at a time; where that does not serve,
# the cells one level higher are resized instead. A step stays only if it narrows the tree's spread by more than
# the tolerance and keeps the slew at the resized cells' loads within the limit; an end is done when neither level
# serves. No cell is added. Returns the cells whose size changed.
proc balance_tree_ends {roots drives window slew_limit rounds} {
    set changed {}
    foreach root $roots {
        set groups [end_groups $root]
        lassign [end_spread $groups $window] spread late_keys early_keys
        set start_spread $spread
        set ends {late 1 early -1}
        for {set round 0} {$round < $rounds && [llength $ends]} {incr round} {
            set still {}
            foreach {end step} $ends {
                foreach level {0 1} {
                    set keys [expr {$end eq "late" ? $late_keys : $early_keys}]
                    set moves [end_moves $keys $drives $step $level]
                    if {![llength $moves]} {
                        puts "clock tree ends: $end end, level $level, nothing to resize among [llength $keys] groups:\
                            [join [lmap key $keys { expr {$key eq "" ? "hung branches" : $key} }] " "]"
                        continue
                    }
                    foreach {inst from to} $moves {
                        swap_kept $inst $to
                    }
                    lassign [end_spread $groups $window] new_spread new_late new_early
                    set slew [worst_load_slew [lmap {inst from to} $moves { get_pins [$inst getName]/Y }]]
                    set kept [expr {$new_spread < $spread - $::clock_end_tolerance && $slew <= $slew_limit}]
                    puts [format "clock tree ends: %s end, level %d, %s to %s, spread %.3f ns, slew %.3f ns%s" $end \
                        $level [join [lmap {inst from to} $moves { $inst getName }] " "] \
                        [join [lsort -unique [lmap {inst from to} $moves { $to getName }]] " "] $new_spread $slew \
                        [expr {$kept ? "" : ", undone"}]]
                    if {$kept} {
                        set spread $new_spread
                        set late_keys $new_late
                        set early_keys $new_early
                        lappend changed {*}[lmap {inst from to} $moves { $inst getName }]
                        lappend still $end $step
                        break
                    }
                    foreach {inst from to} $moves {
                        swap_kept $inst $from
                    }
                }
            }
            set ends $still
        }
        puts [format "clock tree ends: %s spread %.3f to %.3f ns" [$root getName] $start_spread $spread]
    }
    lsort -unique $changed
}
