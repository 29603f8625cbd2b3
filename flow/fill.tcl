# decaps and fill
# Decaps take every free stretch of three sites or more. A cell whose npc shapes would stand closer to a decap's
# than npc.2 allows keeps a one-site spacer on that side, and the kit's fill cells take what is left.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set rows [lsort -command {apply {{first second} {
    expr {[lindex [[$first getBBox] yMin] 0] - [lindex [[$second getBBox] yMin] 0]}
}}} [$block getRows]]
set first_row [[lindex $rows 0] getBBox]
set row_bottom [$first_row yMin]
set row_height [expr {[$first_row yMax] - [$first_row yMin]}]
set site_width [[lindex $rows 0] getSpacing]

# occupied stretches of each row
set taken [dict create]
proc take {taken_name first_row last_row xmin xmax master} {
    upvar $taken_name taken
    for {set row $first_row} {$row <= $last_row} {incr row} {
        dict lappend taken $row [list $xmin $xmax $master]
    }
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} continue
    set box [$inst getBBox]
    take taken [expr {([$box yMin] - $row_bottom) / $row_height}] \
        [expr {([$box yMax] - $row_bottom - 1) / $row_height}] [$box xMin] [$box xMax] [[$inst getMaster] getName]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    take taken [expr {max(0, ([$box yMin] - $row_bottom) / $row_height)}] \
        [expr {([$box yMax] - $row_bottom - 1) / $row_height}] [$box xMin] [$box xMax] ""
}

# decaps of a stretch, widest first; a stretch of five sites takes a decap_4
set decap_sites [dict create]
foreach master $decap_cells {
    dict set decap_sites $master [expr {[[$db findMaster $master] getWidth] / $site_width}]
}
proc decap_run {sites decap_sites} {
    set run {}
    while {$sites >= 3} {
        dict for {master width} $decap_sites {
            set rest [expr {$sites - $width}]
            if {$rest == 0 || $rest >= 3} break
        }
        if {$rest < 0 || ($rest > 0 && $rest < 3)} {
            set master [lindex [dict keys $decap_sites] end-1]
            set width [dict get $decap_sites $master]
            set rest [expr {$sites - $width}]
        }
        lappend run $master
        set sites $rest
    }
    return $run
}

# rows are cut at the macros, so each piece takes only the stretches between its ends
set decaps 0
foreach row $rows {
    set box [$row getBBox]
    set index [expr {([$box yMin] - $row_bottom) / $row_height}]
    set orient [$row getOrient]
    set origin [$box xMin]
    set end [$box xMax]
    set stretches [lsort -integer -index 0 [expr {[dict exists $taken $index] ? [dict get $taken $index] : {}}]]
    lappend stretches [list $end $end ""]
    set start $origin
    set left ""
    foreach stretch $stretches {
        lassign $stretch xmin xmax master
        if {$xmax <= $start} {
            if {$xmax == $start} {
                set left $master
            }
            continue
        }
        set gap_end [expr {min($xmin, $end)}]
        if {$gap_end > $start} {
            set right [expr {$xmin < $end ? $master : ""}]
            set first [expr {($start - $origin + $site_width - 1) / $site_width}]
            set last [expr {($gap_end - $origin) / $site_width}]
            if {$left in $decap_spacer_left && $start == $origin + $first * $site_width} {
                incr first
            }
            if {$right in $decap_spacer_right && $gap_end == $origin + $last * $site_width} {
                incr last -1
            }
            set x [expr {$origin + $first * $site_width}]
            foreach decap [decap_run [expr {$last - $first}] $decap_sites] {
                set inst [odb::dbInst_create $block [$db findMaster $decap] DECAP_[incr decaps]]
                $inst setOrient $orient
                $inst setLocation $x [$box yMin]
                $inst setPlacementStatus PLACED
                set x [expr {$x + [dict get $decap_sites $decap] * $site_width}]
            }
        }
        if {$xmin >= $end} break
        set start $xmax
        set left $master
    }
}
filler_placement $fill_cells
global_connect

# decap report
set decap_area 0.0
set fill_area 0.0
set decap_bins [dict create]
set bin [expr {50 * $dbu}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master getName] in $decap_cells} {
        set decap_area [expr {$decap_area + $area}]
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        dict lappend decap_bins [list [expr {$x / $bin}] [expr {$y / $bin}]] [list $x $y $area]
    } elseif {[$master getName] in $fill_cells} {
        set fill_area [expr {$fill_area + $area}]
    }
}

set leaves {}
foreach inst [$block getInsts] {
    if {![regexp {__clk(buf|inv)_|__s?dlclkp_} [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[regexp {__s?e?df} [[[$load getInst] getMaster] getName]] && [[$load getMTerm] getName] eq "CLK"} {
                lappend leaves $inst
                break
            }
        }
    }
}
set report [open $::env(OUT)/decap_leaves.rpt w]
puts $report [format "%-40s %10s %10s %12s" leaf x_um y_um decap_um2]
set near_areas {}
foreach leaf [lsort -unique $leaves] {
    set box [$leaf getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set near 0.0
    for {set dx -1} {$dx <= 1} {incr dx} {
        for {set dy -1} {$dy <= 1} {incr dy} {
            set key [list [expr {$x / $bin + $dx}] [expr {$y / $bin + $dy}]]
            if {![dict exists $decap_bins $key]} continue
            foreach decap [dict get $decap_bins $key] {
                lassign $decap decap_x decap_y area
                if {hypot($decap_x - $x, $decap_y - $y) <= $bin} {
                    set near [expr {$near + $area}]
                }
            }
        }
    }
    lappend near_areas $near
    puts $report [format "%-40s %10.1f %10.1f %12.1f" [$leaf getName] [expr {$x / double($dbu)}] \
        [expr {$y / double($dbu)}] $near]
}
close $report
set near_areas [lsort -real $near_areas]
puts [format "decaps: %d cells, %.0f um2, %.1f%% of the filler area; within 50 um of each of %d clock leaves\
    %.0f um2 at least, %.0f median, %.0f at most" $decaps $decap_area \
    [expr {100 * $decap_area / ($decap_area + $fill_area)}] [llength $near_areas] [lindex $near_areas 0] \
    [lindex $near_areas [expr {[llength $near_areas] / 2}]] [lindex $near_areas end]]
