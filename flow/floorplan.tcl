source [file join [file dirname [info script]] settings.tcl]
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
source [file join [file dirname [info script]] libraries.tcl]
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_TOP)
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM)/setRC.tcl
set_dont_use $dont_use

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# instantiated kit cells
# The clock mux, the test muxes and the clock gate keep the cells and sizes of the RTL through every repair.
set kept 0
foreach inst [$block getInsts] {
    foreach pattern $kept_cells {
        if {[string match $pattern [$inst getName]]} {
            $inst setDoNotTouch 1
            incr kept
            break
        }
    }
}
puts "kept kit cells: $kept"

file mkdir $::env(OUT)
source [file join [file dirname [info script]] unit_cells.tcl]

# area at the floorplan
# Flops count at the size of their scan equivalents, since every flop but the mux's own becomes one.
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
        continue
    }
    set scan [$db findMaster [regsub {__(e?df)} [$master getName] {__s\1}]]
    if {[regexp {__e?df} [$master getName]] && $scan ne "NULL" && ![string match $scan_unswapped [$inst getName]]} {
        set area [expr {[microns [$scan getWidth]] * [microns [$scan getHeight]]}]
    }
    set cell_area [expr {$cell_area + $area}]
}
if {[llength $macros] != 7} {
    error "expected seven SRAM macros, found [llength $macros]"
}

# outline
set site_width [microns [[$db findMaster sky130_fd_sc_hd__fill_1] getWidth]]
set row_height [microns [[$db findMaster sky130_fd_sc_hd__fill_1] getHeight]]
# Macros and gaps are counted in whole sites, so that every gap keeps its full width on the site grid.
proc sites {value site_width} {
    expr {ceil($value / $site_width - 1e-6) * $site_width}
}
set core_x [sites $die_margin $site_width]
set core_y [expr {ceil($die_margin / $row_height) * $row_height}]
set core_width [expr {$die_width - 2 * $core_x}]
set core_height [expr {$die_height - 2 * $core_y}]
set fill [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.1f x %.1f um (%.3f:1), utilization %.3f" \
    $cell_area $macro_area $core_width $core_height [expr {$core_width / $core_height}] $fill]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
source $::env(PLATFORM)/make_tracks.tcl
set core [$block getCoreArea]
set core_x [microns [$core xMin]]
set core_y [microns [$core yMin]]
set core_width [microns [expr {[$core xMax] - [$core xMin]}]]
set core_height [microns [expr {[$core yMax] - [$core yMin]}]]

# macros
# Each read port that is used and on the core clock, through its clock gate, faces the band, else the one read
# port that is used.
set core_clock_net [[[$block findInst [lindex $clock_roots 0]] findITerm [lindex $clock_roots 1]] getNet]
# the clock net ahead of the port's clock gate
proc gate_input {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "GCLK"} {
            return [[[$iterm getInst] findITerm CLK] getNet]
        }
    }
    return $net
}
proc band_port {inst core_clock_net} {
    set best ""
    foreach port {0 1} {
        set used 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[string match dout$port\\\[* [[$iterm getMTerm] getName]] && $net ne "NULL"
                && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                set used 1
            }
        }
        if {!$used} continue
        if {[gate_input [[$inst findITerm clk$port] getNet]] eq $core_clock_net} {
            return $port
        }
        set best $port
    }
    if {$best eq ""} {
        error "[$inst getName] has no read port in use"
    }
    return $best
}

proc snap {value grid} {
    expr {round($value / $grid) * $grid}
}
proc macro_named {macros member} {
    foreach inst $macros {
        if {[lindex [split [$inst getName] .] 0] eq $member} {
            return $inst
        }
    }
    error "no macro $member in the design"
}
# the top edge of a macro on the grid where the SRAMs' top pins route, at or below (down) or above the value
proc top_on_grid {value direction} {
    set steps [expr {($value - $::macro_top_offset) / $::macro_top_pitch}]
    set steps [expr {$direction eq "down" ? floor($steps + 1e-6) : ceil($steps - 1e-6)}]
    expr {$steps * $::macro_top_pitch + $::macro_top_offset}
}
# Port 0 has its data pins on the bottom edge in R0, port 1 on the top: a macro whose band port faces down is R0
# for port 0 and mirrored for port 1, one facing up the other way round.
proc band_orient {port faces} {
    if {$faces eq "down"} {
        return [expr {$port == 0 ? "R0" : "MX"}]
    }
    expr {$port == 1 ? "R0" : "MX"}
}

# rows: the channels are given in um and counted in whole sites, '*' takes what the core leaves, and a channel
# named NAME:WIDTH is the pin window of that name
set windows {}
set channels {}
dict for {row members} $macro_rows {
    set fixed 0.0
    set rest 0
    foreach item $members {
        if {[string match u_* $item]} {
            set fixed [expr {$fixed + [sites [microns [[[macro_named $macros $item] getMaster] getWidth]] $site_width]}]
        } else {
            set width [lindex [split $item :] end]
            if {$width eq "*"} {
                incr rest
            } else {
                set fixed [expr {$fixed + [sites $width $site_width]}]
            }
        }
    }
    if {$rest != 1} {
        error "the $row row needs one channel '*', it has $rest"
    }
    set left_over [expr {floor(($core_width - $fixed) / $site_width + 1e-6) * $site_width}]
    if {$left_over < $macro_halo * 2} {
        error "the $row row leaves $left_over um for its '*' channel, less than two halos"
    }
    set x $core_x
    foreach item $members {
        if {![string match u_* $item]} {
            lassign [split $item :] name width
            if {$width eq ""} {
                set width $name
                set name ""
            }
            set width [expr {$width eq "*" ? $left_over : [sites $width $site_width]}]
            lappend channels [list $row $name $x [expr {$x + $width}]]
            if {$name ne ""} {
                dict set windows $name [list $x [expr {$x + $width}]]
            }
            set x [expr {$x + $width}]
            continue
        }
        set inst [macro_named $macros $item]
        set height [microns [[$inst getMaster] getHeight]]
        set port [band_port $inst $core_clock_net]
        if {$row eq "north"} {
            set orient [band_orient $port down]
            set top [top_on_grid [expr {$core_y + $core_height - $macro_channel}] down]
        } else {
            set orient [band_orient $port up]
            set top [top_on_grid [expr {$core_y + $macro_channel + $height}] up]
        }
        set y [snap [expr {$top - $height}] 0.005]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
        puts [format "macro %-20s %-4s port %d to the band at (%.2f, %.2f), %s row" [$inst getName] $orient $port $x $y $row]
        set x [expr {$x + [sites [microns [[$inst getMaster] getWidth]] $site_width]}]
    }
}

# band macros: a core edge, the channel to it and the top edge, with the band port facing the DMA band
foreach {member spec} $band_macros {
    lassign $spec edge channel top
    set inst [macro_named $macros $member]
    set width [sites [microns [[$inst getMaster] getWidth]] $site_width]
    set height [microns [[$inst getMaster] getHeight]]
    set top [top_on_grid $top down]
    set y [snap [expr {$top - $height}] 0.005]
    set x [expr {$edge eq "west" ? $core_x + [sites $channel $site_width] : $core_x + $core_width - [sites $channel $site_width] - $width}]
    set port [band_port $inst $core_clock_net]
    set orient [band_orient $port [expr {$y > $dma_band_y ? "down" : "up"}]]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    puts [format "macro %-20s %-4s port %d to the band at (%.2f, %.2f), middle band" [$inst getName] $orient $port $x $y]
}
foreach channel $channels {
    lassign $channel row name x1 x2
    puts [format "channel %s %-5s %8.2f to %8.2f um, %6.2f um wide" $row $name $x1 $x2 [expr {$x2 - $x1}]]
}

# keep-outs
# A hard blockage a halo wide around every macro keeps placement off its pins; the rows are cut to match below.
foreach inst $macros {
    set box [$inst getBBox]
    set margin [expr {round($macro_halo * $dbu)}]
    odb::dbBlockage_create $block [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}

# pins
# Each signal pin keeps its edge, layer and shape, and its place in the order along its edge, from the pin file of
# release 1.2. The pins of an edge move together into their window: the north pins to the middle of the ADC window,
# the south pins to the middle of the APB window, the west and east pins to the height of the DMA band. Where an
# edge's pins span more than their window less a halo at each end, the widest steps between them shrink, to whole
# track pitches, until they fit.
proc edge_steps {offsets span pitch} {
    set steps {}
    foreach a [lrange $offsets 0 end-1] b [lrange $offsets 1 end] {
        lappend steps [expr {$b - $a}]
    }
    set total [tcl::mathop::+ 0 {*}$steps]
    if {$total <= $span} {
        return $steps
    }
    # the cap on a step that brings the edge within the span
    set low $pitch
    set high [tcl::mathfunc::max {*}$steps]
    while {$high - $low > $pitch / 2} {
        set cap [expr {($low + $high) / 2}]
        set sum 0.0
        foreach step $steps {
            set sum [expr {$sum + min($step, ceil($cap / $pitch - 1e-6) * $pitch)}]
        }
        if {$sum > $span} { set high $cap } else { set low $cap }
    }
    set cap [expr {floor($low / $pitch + 1e-6) * $pitch}]
    lmap step $steps { expr {int(min($step, max($cap, $pitch)))} }
}
set pin_file [open $pin_placement]
set pins {}
set name ""
set old_die {}
foreach line [split [read $pin_file] \n] {
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> dx1 dy1 dx2 dy2]} {
        set old_die [list $dx1 $dy1 $dx2 $dy2]
    } elseif {[regexp {^\s+- (\S+) \+ NET} $line -> found]} {
        set name [expr {[string match "*+ SPECIAL*" $line] ? "" : $found}]
    } elseif {$name ne "" && [regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x1 y1 x2 y2]} {
        set shape [list $layer $x1 $y1 $x2 $y2]
    } elseif {$name ne "" && [regexp {\+ PLACED \( (-?\d+) (-?\d+) \) N ;} $line -> x y]} {
        lappend pins [list $name $shape $x $y]
        set name ""
    }
}
close $pin_file
if {![llength $old_die]} {
    error "$pin_placement has no DIEAREA"
}
lassign $old_die dx1 dy1 dx2 dy2
set die_x2 [expr {round($die_width * $dbu)}]
set die_y2 [expr {round($die_height * $dbu)}]
# pitch of the steps along an edge: two met2 tracks on the north and south edges, one met3 track on the others
set edge_pitch [dict create north [expr {round(0.92 * $dbu)}] south [expr {round(0.92 * $dbu)}] \
    west [expr {round(0.68 * $dbu)}] east [expr {round(0.68 * $dbu)}]]
set band_y [expr {round($dma_band_y * $dbu)}]
set edge_windows [dict create \
    north [lmap v [dict get $windows $pin_windows_north] { expr {round($v * $dbu)} }] \
    south [lmap v [dict get $windows $pin_windows_south] { expr {round($v * $dbu)} }] \
    west [list [expr {$band_y - round($dma_band_half * $dbu)}] [expr {$band_y + round($dma_band_half * $dbu)}]] \
    east [list [expr {$band_y - round($dma_band_half * $dbu)}] [expr {$band_y + round($dma_band_half * $dbu)}]]]
set edges [dict create north {} south {} west {} east {}]
foreach pin $pins {
    lassign $pin name shape x y
    # the nearest edge of the old die
    set distances [dict create north [expr {$dy2 - $y}] south [expr {$y - $dy1}] west [expr {$x - $dx1}] east [expr {$dx2 - $x}]]
    set edge [lindex [lsort -real -stride 2 -index 1 $distances] 0]
    if {[dict get $distances $edge] > 2000} {
        error "pin $name of $pin_placement is on no edge"
    }
    dict lappend edges $edge [list [expr {$edge in {north south} ? $x : $y}] $pin]
}
set pin_count 0
set halo [expr {round($macro_halo * $dbu)}]
dict for {edge members} $edges {
    set members [lsort -integer -index 0 $members]
    set offsets [lmap member $members { lindex $member 0 }]
    lassign [dict get $edge_windows $edge] w1 w2
    set pitch [dict get $edge_pitch $edge]
    set steps [edge_steps $offsets [expr {$w2 - $w1 - 2 * $halo}] $pitch]
    set span [tcl::mathop::+ 0 {*}$steps]
    if {$span > $w2 - $w1 - 2 * $halo} {
        error "the $edge pins need [expr {$span / $dbu}] um, their window has [expr {($w2 - $w1 - 2 * $halo) / $dbu}]"
    }
    # the first pin on the old grid's phase, so that every pin stays on its track
    set first [expr {int(($w1 + $w2 - $span) / 2)}]
    set first [expr {$first - (($first - [lindex $offsets 0]) % $pitch)}]
    set position $first
    foreach member $members step [concat 0 $steps] {
        set position [expr {$position + $step}]
        lassign [lindex $member 1] name shape x y
        switch $edge {
            north { set x $position; set y [expr {$die_y2 - ($dy2 - $y)}] }
            south { set x $position }
            west { set y $position }
            east { set y $position; set x [expr {$die_x2 - ($dx2 - $x)}] }
        }
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "pin $name of $pin_placement is no port of the design"
        }
        lassign $shape layer x1 y1 x2 y2
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [[$db getTech] findLayer $layer] [expr {$x + $x1}] [expr {$y + $y1}] \
            [expr {$x + $x2}] [expr {$y + $y2}]
        $bpin setPlacementStatus PLACED
        incr pin_count
    }
    puts [format "pins %-5s %3d from %.2f to %.2f um, window %.2f to %.2f um" $edge [llength $members] \
        [microns $first] [microns $position] [microns $w1] [microns $w2]]
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && ![llength [$bterm getBPins]]} {
        error "port [$bterm getName] has no pin in $pin_placement"
    }
}
puts "pins: $pin_count from $pin_placement"

# clock cells at their pins
# The mux, its flops and the core test mux stand in a region under the north clock pins, and the system test
# mux under clk_sys, so that neither source crosses the core before its tree starts.
proc pin_centre {block name} {
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set clock_regions [dict create \
    core_clock [list clk_hi {u_clock_ctrl.u_core_mux.* u_clock_ctrl.u_core_test_mux u_clock_ctrl.u_core_clock_inv}] \
    sys_clock [list clk_sys {u_clock_ctrl.u_sys_test_mux u_clock_ctrl.u_sys_clock_inv}]]
dict for {name spec} $clock_regions {
    lassign $spec pin patterns
    lassign [pin_centre $block $pin] x y
    set half [expr {round($clock_region_size / 2 * $dbu)}]
    set depth [expr {round($clock_region_size * $dbu)}]
    set core [$block getCoreArea]
    set x1 [expr {max($x - $half, [$core xMin])}]
    set x2 [expr {min($x + $half, [$core xMax])}]
    if {$y > [$core yMax]} {
        set y1 [expr {[$core yMax] - $depth}]
        set y2 [$core yMax]
    } else {
        set y1 [$core yMin]
        set y2 [expr {[$core yMin] + $depth}]
    }
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region $x1 $y1 $x2 $y2
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$block getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                $group addInst $inst
                incr members
                break
            }
        }
    }
    puts [format "region %s: %d cells at (%.1f %.1f) to (%.1f %.1f)" $name $members \
        [microns $x1] [microns $y1] [microns $x2] [microns $y2]]
}

# taps and keep-outs
# The rows are cut a halo's width from every macro edge, which keeps cells clear of the macro pins.
# The strips between the row macros and the core edge carry the macros' outer-edge wires. Rows in a narrow strip
# would hold rails that no met4 strap reaches, so such a strip loses its rows over each macro and its halos.
proc cut_rows {block x1 y1 x2 y2} {
    set cut 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= $y1 || [$box yMin] >= $y2 || [$box xMax] <= $x1 || [$box xMin] >= $x2} continue
        set site [$row getSite]
        set step [$row getSpacing]
        set name [$row getName]
        set orient [$row getOrient]
        lassign [$row getOrigin] origin_x origin_y
        set right_start [expr {$origin_x + int(ceil(double($x2 - $origin_x) / $step)) * $step}]
        set left_sites [expr {($x1 - $origin_x) / $step}]
        set right_sites [expr {([$box xMax] - $right_start) / $step}]
        odb::dbRow_destroy $row
        if {$left_sites > 0} {
            odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $left_sites $step
        }
        if {$right_sites > 0} {
            odb::dbRow_create $block ${name}_east $site $right_start $origin_y $orient HORIZONTAL $right_sites $step
        }
        incr cut
    }
    return $cut
}
set cut 0
dict for {row members} $macro_rows {
    if {$row ni $cut_strips} continue
    set core [$block getCoreArea]
    set margin [expr {round($macro_halo * $dbu)}]
    foreach member $members {
        if {![string match u_* $member]} continue
        set box [[macro_named $macros $member] getBBox]
        if {$row eq "north"} {
            incr cut [cut_rows $block [expr {[$box xMin] - $margin}] [$box yMax] [expr {[$box xMax] + $margin}] [$core yMax]]
        } else {
            incr cut [cut_rows $block [expr {[$box xMin] - $margin}] [$core yMin] [expr {[$box xMax] + $margin}] [$box yMin]]
        }
    }
}
puts "rows cut in the outer strips: $cut"

tapcell -distance $tap_distance -tapcell_master $tap_cell -halo_width_x $macro_halo -halo_width_y $macro_halo

# A row narrower than the met4 strap pitch may hold no strap, and its rails no supply: such rows, in the channels
# beside the macros, go with their taps, and the channels keep only wires.
set narrow {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[microns [expr {[$box xMax] - [$box xMin]}]] < $met4_pitch} {
        dict lappend narrow [$box yMin] [list [$box xMin] [$box xMax]]
        odb::dbRow_destroy $row
    }
}
set removed_taps 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tap_cell} continue
    set box [$inst getBBox]
    if {![dict exists $narrow [$box yMin]]} continue
    foreach span [dict get $narrow [$box yMin]] {
        if {[$box xMin] >= [lindex $span 0] && [$box xMax] <= [lindex $span 1]} {
            odb::dbInst_destroy $inst
            incr removed_taps
            break
        }
    }
}
puts [format "rows narrower than %.2f um: %d removed with %d taps" $met4_pitch \
    [tcl::mathop::+ 0 {*}[lmap {y spans} $narrow { llength $spans }]] $removed_taps]

# The placer would fill the channels between the macros and the strips between the macros and the core edge, and
# their wires would then overflow at the channels' mouths: soft blockages keep its density there low. The pin
# windows stay free for the logic that they serve, as does any channel as wide as the open width.
set soft 0
foreach channel $channels {
    lassign $channel row name x1 x2
    set members [lmap item [dict get $macro_rows $row] { expr {[string match u_* $item] ? $item : [continue]} }]
    set boxes [lmap member $members { [macro_named $macros $member] getBBox }]
    set low [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
    set high [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
    set margin [expr {round($macro_halo * $dbu)}]
    set core [$block getCoreArea]
    if {$row eq "north"} {
        set y1 [expr {$low - $margin}]
        set y2 [$core yMax]
    } else {
        set y1 [$core yMin]
        set y2 [expr {$high + $margin}]
    }
    if {$name eq "" && $x2 - $x1 < $channel_open_width} {
        set blockage [odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] $y1 [expr {round($x2 * $dbu)}] $y2]
        $blockage setSoft
        incr soft
    }
}
dict for {row members} $macro_rows {
    set core [$block getCoreArea]
    foreach member $members {
        if {![string match u_* $member]} continue
        set box [[macro_named $macros $member] getBBox]
        if {$row eq "north"} {
            set blockage [odb::dbBlockage_create $block [$box xMin] [$box yMax] [$box xMax] [$core yMax]]
        } else {
            set blockage [odb::dbBlockage_create $block [$box xMin] [$core yMin] [$box xMax] [$box yMin]]
        }
        $blockage setSoft
        incr soft
    }
}
puts "soft blockages over the channels and the outer strips: $soft"

source [file join [file dirname [info script]] pdn.tcl]
check_power_grid -net VDD -floorplanning -error_file $::env(OUT)/grid_VDD.rpt
check_power_grid -net VSS -floorplanning -error_file $::env(OUT)/grid_VSS.rpt

source [file join [file dirname [info script]] scan_swap.tcl]
global_connect

write_db $::env(OUT)/$::env(DESIGN_TOP).odb
write_def $::env(OUT)/$::env(DESIGN_TOP).def
