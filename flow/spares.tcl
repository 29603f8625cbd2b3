# spare cell groups
# Each group stands where the registers are densest among those not yet within reach of a group. The reach is
# the smallest that lets the planned number of groups cover every register, found by halving.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc register_bins {block bin} {
    set bins [dict create]
    foreach inst [$block getInsts] {
        if {![regexp {__s?e?df} [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        set key [list [expr {([$box xMin] + [$box xMax]) / 2 / $bin}] [expr {([$box yMin] + [$box yMax]) / 2 / $bin}]]
        dict incr bins $key
    }
    return $bins
}

# greedy cover of the register bins within the reach, in bins; returns the chosen bins
proc cover_bins {bins reach} {
    set span [expr {int(ceil($reach))}]
    set near [dict create]
    dict for {key count} $bins {
        lassign $key x y
        set list {}
        for {set dx -$span} {$dx <= $span} {incr dx} {
            for {set dy -$span} {$dy <= $span} {incr dy} {
                if {$dx * $dx + $dy * $dy > $reach * $reach} continue
                set other [list [expr {$x + $dx}] [expr {$y + $dy}]]
                if {[dict exists $bins $other]} {
                    lappend list $other
                }
            }
        }
        dict set near $key $list
    }
    set left $bins
    set gain [dict create]
    dict for {key list} $near {
        set total 0
        foreach other $list {
            incr total [dict get $bins $other]
        }
        dict set gain $key $total
    }
    set chosen {}
    while {[dict size $left]} {
        set best ""
        set best_gain -1
        dict for {key total} $gain {
            if {$total > $best_gain} {
                set best $key
                set best_gain $total
            }
        }
        lappend chosen $best
        foreach covered [dict get $near $best] {
            if {![dict exists $left $covered]} continue
            set count [dict get $left $covered]
            dict unset left $covered
            foreach other [dict get $near $covered] {
                dict incr gain $other -$count
            }
        }
    }
    return $chosen
}

set logic_cells 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [[$inst getMaster] getType] eq "CORE"} {
        incr logic_cells
    }
}
set group_size [expr {[llength $spare_group] + 1}]
set groups [expr {int(round($spare_share * $logic_cells / $group_size))}]

# clock roots
# A spare flop hangs on the root of its nearest register's tree, behind any clock gate, so that a later change
# uses it without touching the tree.
set root_nets [lmap {cell pin} $clock_roots {
    [[$block findInst $cell] findITerm $pin] getNet
}]
set registers {}
foreach inst [$block getInsts] {
    if {![regexp {__s?e?df} [[$inst getMaster] getName]]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    set net [$clock getNet]
    if {$net ni $root_nets} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} continue
        set gate_clock [$driver findITerm CLK]
        if {$gate_clock eq "NULL"} continue
        set net [$gate_clock getNet]
    }
    if {$net in $root_nets} {
        lappend registers [$inst getLocation] $net [$inst getName]
    }
}

# reach for a count of groups over the bins, by halving
proc cover_reach {bins groups} {
    set low 0.0
    set high [expr {2.0 * $::spare_reach / $::spare_bin}]
    for {set step 0} {$step < 12} {incr step} {
        set middle [expr {($low + $high) / 2}]
        if {[llength [cover_bins $bins $middle]] > $groups} {
            set low $middle
        } else {
            set high $middle
        }
    }
    return $high
}

# clk_sys groups
# The APB registers and the frame logic get groups of their own on clk_sys, whose flops the cover by register
# density leaves to the core clock. They come on top of the groups by density.
set bin [expr {int($spare_bin * $dbu)}]
set sys_root [[[$block findInst [lindex $clock_roots 2]] findITerm [lindex $clock_roots 3]] getNet]
set sys_bins [dict create]
set sys_registers {}
foreach {location net name} $registers {
    if {$net ne $sys_root} continue
    set served 0
    foreach pattern $spare_sys_registers {
        if {[string match $pattern $name]} {
            set served 1
        }
    }
    if {!$served} continue
    lappend sys_registers $location $net $name
    dict incr sys_bins [list [expr {[lindex $location 0] / $bin}] [expr {[lindex $location 1] / $bin}]]
}
# The cover may need fewer groups than planned at the reach found, so the reach is shrunk until it needs at least
# the planned number, and the groups that cover the most registers are kept.
set sys_reach [cover_reach $sys_bins $spare_sys_groups]
while {[llength [cover_bins $sys_bins $sys_reach]] < $spare_sys_groups && $sys_reach > 0.5} {
    set sys_reach [expr {$sys_reach - 0.25}]
}
set sys_centres [lrange [cover_bins $sys_bins $sys_reach] 0 [expr {$spare_sys_groups - 1}]]
puts [format "spares: %d groups on clk_sys for %d registers, reach %.0f um" \
    [llength $sys_centres] [expr {[llength $sys_registers] / 3}] [expr {$sys_reach * $spare_bin}]]

# groups by register density
set bins [register_bins $block $bin]
set high [cover_reach $bins $groups]
set centres [cover_bins $bins $high]
puts [format "spares: %d groups of %d cells for %d logic cells, reach %.0f um" \
    [llength $centres] $group_size $logic_cells [expr {$high * $spare_bin}]]

# groups
set row_height [[$db findMaster sky130_fd_sc_hd__fill_1] getHeight]
set index 0
foreach centre [concat $sys_centres $centres] {
    set x [expr {([lindex $centre 0] * $bin) + $bin / 2}]
    set y [expr {([lindex $centre 1] * $bin) + $bin / 2}]
    set prefix [format "spare_%02d" $index]
    set candidates [expr {$index < [llength $sys_centres] ? $sys_registers : $registers}]
    incr index

    set nearest ""
    set nearest_distance inf
    foreach {location net name} $candidates {
        set distance [expr {hypot([lindex $location 0] - $x, [lindex $location 1] - $y)}]
        if {$distance < $nearest_distance} {
            set nearest $net
            set nearest_distance $distance
        }
    }

    set tie [odb::dbInst_create $block [$db findMaster $spare_tie] ${prefix}_tie]
    set low_net [odb::dbNet_create $block ${prefix}_low]
    [$tie findITerm LO] connect $low_net
    set cells [list $tie]
    set count [dict create]
    foreach master $spare_group {
        set kind [regsub {^sky130_fd_sc_hd__(.*)_[0-9]+$} $master {\1}]
        dict incr count $kind
        set name ${prefix}_${kind}_[dict get $count $kind]
        set inst [odb::dbInst_create $block [$db findMaster $master] $name]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[[$iterm getMTerm] getName] eq "CLK"} {
                $iterm connect $nearest
            } else {
                $iterm connect $low_net
            }
        }
        lappend cells $inst
    }

    # cells side by side in two rows at the centre; legalisation takes them to free sites
    set ends [list $x $x]
    set row 0
    foreach inst $cells {
        $inst setLocation [lindex $ends $row] [expr {$y + $row * $row_height}]
        $inst setPlacementStatus PLACED
        lset ends $row [expr {[lindex $ends $row] + [[$inst getMaster] getWidth]}]
        set row [expr {1 - $row}]
        if {![regexp {__s?e?df} [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
        }
    }
    $low_net setDoNotTouch 1
}
