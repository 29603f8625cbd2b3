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
set widest_row 0.0
dict for {row members} $macro_rows {
    set width [expr {[sites $macro_gap $site_width] * ([llength $members] + 1)}]
    foreach inst $macros {
        if {[lindex [split [$inst getName] .] 0] in $members} {
            set width [expr {$width + [sites [microns [[$inst getMaster] getWidth]] $site_width]}]
        }
    }
    set widest_row [expr {max($widest_row, $width)}]
}
if {$widest_row > $core_width} {
    error "the macro rows need a core $widest_row um wide, the fixed core is $core_width um"
}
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
set gap [sites $macro_gap $site_width]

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

set rows {}
dict for {row members} $macro_rows {
    set placed {}
    foreach member $members {
        foreach inst $macros {
            if {[lindex [split [$inst getName] .] 0] eq $member} {
                lappend placed $inst
            }
        }
    }
    dict set rows $row $placed
}

# Port 0 has its data pins on the bottom edge in R0, port 1 on the top. The band lies south of the north row.
set windows {}
dict for {row placed} $rows {
    set widths [lmap inst $placed { sites [microns [[$inst getMaster] getWidth]] $site_width }]
    set spare [expr {floor(($core_width - [tcl::mathop::+ {*}$widths] - $gap * ([llength $placed] + 1)) / $site_width + 1e-6) * $site_width}]
    if {$spare < 0} {
        error "the $row macro row does not fit the core width"
    }
    if {$row eq "north"} {
        set wide 1
    } else {
        set wide -1
        set nearest 1e9
        for {set index 1} {$index < [llength $placed]} {incr index} {
            set left [expr {$gap * $index + [tcl::mathop::+ 0 {*}[lrange $widths 0 [expr {$index - 1}]]]}]
            set centre [expr {$left + ($gap + $spare) / 2 - $core_width / 2}]
            if {abs($centre) < $nearest} {
                set nearest [expr {abs($centre)}]
                set wide $index
            }
        }
    }
    set x [expr {$core_x + $gap}]
    foreach inst $placed width $widths {
        set height [microns [[$inst getMaster] getHeight]]
        set port [band_port $inst $core_clock_net]
        if {$row eq "north"} {
            set orient [expr {$port == 0 ? "R0" : "MX"}]
            set top [expr {$core_y + $core_height - $macro_channel}]
            set top [expr {floor(($top - $macro_top_offset) / $macro_top_pitch) * $macro_top_pitch + $macro_top_offset}]
        } else {
            set orient [expr {$port == 1 ? "R0" : "MX"}]
            set top [expr {$core_y + $macro_channel + $height}]
            set top [expr {ceil(($top - $macro_top_offset) / $macro_top_pitch) * $macro_top_pitch + $macro_top_offset}]
        }
        set y [snap [expr {$top - $height}] 0.005]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
        puts [format "macro %-20s %-4s port %d to the band at (%.2f, %.2f)" [$inst getName] $orient $port $x $y]
        set x [expr {$x + $width + $gap}]
        if {[lsearch $placed $inst] + 1 == $wide} {
            dict set windows $row [list [expr {$x - $gap}] [expr {$x + $spare}]]
            set x [expr {$x + $spare}]
        }
    }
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
# The signal pins keep the layers, shapes and places of release 1.2, which a top may already have placed against,
# and are read from the start file of sign-off's frozen check.
set pin_file [open $pin_placement]
set pin_count 0
set name ""
foreach line [split [read $pin_file] \n] {
    if {[regexp {^\s+- (\S+) \+ NET} $line -> found]} {
        set name [expr {[string match "*+ SPECIAL*" $line] ? "" : $found}]
    } elseif {$name ne "" && [regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x1 y1 x2 y2]} {
        set shape [list $layer $x1 $y1 $x2 $y2]
    } elseif {$name ne "" && [regexp {\+ PLACED \( (-?\d+) (-?\d+) \) N ;} $line -> x y]} {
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
        set name ""
    }
}
close $pin_file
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
tapcell -distance $tap_distance -tapcell_master $tap_cell -halo_width_x $macro_halo -halo_width_y $macro_halo

source [file join [file dirname [info script]] pdn.tcl]
check_power_grid -net VDD -floorplanning -error_file $::env(OUT)/grid_VDD.rpt
check_power_grid -net VSS -floorplanning -error_file $::env(OUT)/grid_VSS.rpt

source [file join [file dirname [info script]] scan_swap.tcl]
global_connect

write_db $::env(OUT)/$::env(DESIGN_TOP).odb
write_def $::env(OUT)/$::env(DESIGN_TOP).def
