source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] libraries.tcl]
file delete -force $::env(REPORT)
read_db $::env(IN_DB)
set mode $::env(MODE)
set ::clock_tree_built 1
source $::env(PLATFORM)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# parasitics
if {[info exists ::env(SPEF)]} {
    read_sdc $::env(FLOW_SDC)
    read_spef $::env(SPEF)
    set parasitics "parasitics of [file tail $::env(SPEF)]"
} else {
    estimate_parasitics -placement
    read_sdc $::env(FLOW_SDC)
    set parasitics "placement parasitics"
}
set_propagated_clock [all_clocks]

proc fail {message} {
    puts stderr "clock stages failed in $::mode: $message"
    exit 1
}

# early and late arrival of one source edge (^ or v) as a rise or fall (r or f) at a pin; empty where none
proc arrivals {pin clock edge transition} {
    with_output_to_variable text { report_arrival -digits 4 $pin }
    foreach line [split $text \n] {
        if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)} $line -> name found rise_early rise_late \
                fall_early fall_late]} continue
        if {$name ne $clock || $found ne $edge} continue
        set values [expr {$transition eq "r" ? [list $rise_early $rise_late] : [list $fall_early $fall_late]}]
        return [expr {"---" in $values ? {} : $values}]
    }
    return {}
}

proc arrival {pin clock edge transition side} {
    set values [arrivals $pin $clock $edge $transition]
    if {![llength $values]} {
        return ""
    }
    return [lindex $values [expr {$side eq "late"}]]
}

proc clock_names {pin} {
    lmap clock [get_property $pin clocks] { get_name $clock }
}

# clock path of one sink, walked back from the sink to the clock's port
# Each step is {pin transition arrival}, the port first. Where a cell has more than one input on the clock, the
# latest one is taken for a late path and the earliest for an early one.
proc clock_path {sink clock edge transition side} {
    set value [arrival $sink $clock $edge $transition $side]
    if {$value eq ""} {
        fail "no $side arrival of $clock at [get_full_name $sink]"
    }
    set path [list [list $sink $transition $value]]
    set pin $sink
    while {[llength $path] < 200} {
        set net [get_nets -of_objects $pin]
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {![llength $driver]} {
            set port [get_ports -quiet -of_objects $net]
            if {![llength $port]} {
                fail "net [get_full_name $net] on the clock path of [get_full_name $sink] has no driver"
            }
            set value [arrival $port $clock $edge $transition $side]
            if {$value eq ""} {
                fail "no $side arrival of $clock at port [get_full_name $port]"
            }
            return [linsert $path 0 [list $port $transition $value]]
        }
        set value [arrival $driver $clock $edge $transition $side]
        if {$value eq ""} {
            fail "no $side arrival of $clock at [get_full_name $driver]"
        }
        set path [linsert $path 0 [list $driver $transition $value]]

        set best {}
        foreach arc [get_timing_edges -to $driver] {
            set from [get_property $arc from_pin]
            if {$clock ni [clock_names $from]} continue
            switch [get_property $arc sense] {
                positive_unate { set transitions [list $transition] }
                negative_unate { set transitions [expr {$transition eq "r" ? "f" : "r"}] }
                default { set transitions {r f} }
            }
            foreach input_transition $transitions {
                set value [arrival $from $clock $edge $input_transition $side]
                if {$value eq ""} continue
                if {$best eq "" || ($side eq "late" ? $value > [lindex $best 2] : $value < [lindex $best 2])} {
                    set best [list $from $input_transition $value]
                }
            }
        }
        if {$best eq ""} {
            fail "no input of [get_full_name [get_property $driver instance]] carries $clock"
        }
        set path [linsert $path 0 $best]
        lassign $best pin transition
    }
    fail "clock path of [get_full_name $sink] is longer than 200 pins"
}

proc load_of {pin} {
    get_property [get_nets -of_objects $pin] capacitance
}

# one sink: the cells of its path, then its stages
# The path alternates cell inputs and outputs after the port, so the leaf driver's input stands third from the
# end and the root must be an output ahead of it.
proc stage_report {title sink clock edge transition side offset root} {
    upvar lines lines
    set path [clock_path $sink $clock $edge $transition $side]
    set names [lmap step $path { get_full_name [lindex $step 0] }]
    set root_index [lsearch -exact $names $root]
    if {$root_index < 0} {
        fail "root pin $root is not on the clock path of [get_full_name $sink] from $clock"
    }
    set leaf_input [expr {[llength $path] - 3}]
    if {$root_index >= $leaf_input} {
        fail "root pin $root is not ahead of the leaf driver of [get_full_name $sink]"
    }

    lappend lines "" "$clock $title sink [get_full_name $sink], $side arrival (ns), loads with pins (pF)"
    lappend lines [format "  %9s %8s  %s" arrival load pin]
    lassign [lindex $path 0] port - value
    lappend lines [format "  %9.3f %8.4f  %s (port)" [expr {$value - $offset}] [load_of $port] [lindex $names 0]]
    for {set index 2} {$index < [llength $path] - 1} {incr index 2} {
        lassign [lindex $path $index] pin transition value
        set cell [get_property [get_property $pin instance] ref_name]
        lappend lines [format "  %9.3f %8.4f  %s %s (%s)" [expr {$value - $offset}] [load_of $pin] \
            [lindex $names $index] $transition $cell]
    }
    lassign [lindex $path end] - transition value
    lappend lines [format "  %9.3f %8s  %s %s" [expr {$value - $offset}] "" [lindex $names end] $transition]

    set at_root [expr {[lindex $path $root_index 2] - $offset}]
    set at_leaf_input [expr {[lindex $path $leaf_input 2] - $offset}]
    set at_leaf_output [expr {[lindex $path end-1 2] - $offset}]
    set at_sink [expr {[lindex $path end 2] - $offset}]
    set tree [expr {$at_leaf_input - $at_root}]
    set leaf [expr {$at_sink - $at_leaf_input}]
    set leaf_cell [get_property [get_property [lindex $path end-1 0] instance] ref_name]
    set leaf_load [load_of [lindex $path end-1 0]]
    lappend lines [format "  pins to root %s: %.3f" $root $at_root]
    lappend lines [format "  tree to the leaf driver's input: %.3f" $tree]
    lappend lines [format "  leaf %s (%s, %.4f pF): %.3f, cell %.3f, wire %.3f" [lindex $names end-1] $leaf_cell \
        $leaf_load $leaf [expr {$at_leaf_output - $at_leaf_input}] [expr {$at_sink - $at_leaf_output}]]
    lappend lines [format "  total: %.3f" $at_sink]
    return [list $at_root $tree $leaf $leaf_load $at_sink]
}

proc excluded {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

set patterns $::env(EXCLUDED)
set lines [list "clock stages, mode $mode, stage $::env(STAGE), $parasitics, [file tail $::env(CELL_LIB)]"]
lappend lines "register clock pins only, without the SRAMs and [join $patterns {, }]"
# sinks by clock
# The SRAM clock pins and the registers clocked at the ports are left out. A negative-edge register counts from
# the falling source edge, half a period in.
set summary {}
foreach pair $::env(CLOCK_ROOTS) {
    set name [lindex [split $pair :] 0]
    set root [join [lrange [split $pair :] 1 end] :]
    set clock [get_clocks -quiet $name]
    if {![llength $clock]} {
        fail "no clock $name"
    }
    if {![llength [get_pins -quiet $root]]} {
        fail "no root pin $root"
    }
    set half [expr {[get_property $clock period] / 2}]
    set latest {}
    set earliest {}
    set count 0
    foreach pin [all_registers -clock_pins] {
        if {$name ni [clock_names $pin]} continue
        set instance [get_property $pin instance]
        if {[get_property $instance is_memory] || [get_property $instance is_macro]} continue
        set full [get_full_name $pin]
        if {[excluded $full $patterns]} continue
        if {[string match *CLK_N $full]} {
            lassign [list v f $half] edge transition offset
        } else {
            lassign {^ r 0.0} edge transition offset
        }
        set values [arrivals $pin $name $edge $transition]
        if {![llength $values]} continue
        lassign $values early late
        incr count
        if {$latest eq "" || $late - $offset > [lindex $latest 0]} {
            set latest [list [expr {$late - $offset}] $pin $edge $transition $offset]
        }
        if {$earliest eq "" || $early - $offset < [lindex $earliest 0]} {
            set earliest [list [expr {$early - $offset}] $pin $edge $transition $offset]
        }
    }
    if {!$count} {
        fail "no register sink of $name"
    }

    lappend lines "" "$name: $count register sinks, root $root"
    lassign $latest - pin edge transition offset
    set late_stages [stage_report latest $pin $name $edge $transition late $offset $root]
    lassign $earliest - pin edge transition offset
    set early_stages [stage_report earliest $pin $name $edge $transition early $offset $root]
    set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
    lappend lines "" [format "%s skew %.3f, from %s to %s" $name $skew [get_full_name [lindex $earliest 1]] \
        [get_full_name [lindex $latest 1]]]
    lappend summary [format "%-8s %-9s %6.3f %6.3f %6.3f %8.4f %6.3f" $name latest {*}$late_stages]
    lappend summary [format "%-8s %-9s %6.3f %6.3f %6.3f %8.4f %6.3f" $name earliest {*}$early_stages]
    lappend summary [format "%-8s %-9s %6.3f" $name skew $skew]
}

# stages by clock
lappend lines "" "stages (ns), leaf load (pF)"
lappend lines [format "%-8s %-9s %6s %6s %6s %8s %6s" clock sink root tree leaf load total]
lappend lines {*}$summary
set report [open $::env(REPORT) w]
puts $report [join $lines \n]
close $report
