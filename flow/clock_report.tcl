# clock arrival at the sinks
# Latency is the arrival of the active edge at each register clock pin, from the clock's port, as early and
# late times. The SRAM clock pins also get their high and low times, from both edges.
proc edge_arrivals {pin clock} {
    set found {}
    with_output_to_variable text { report_arrival -digits 4 $pin }
    foreach line [split $text \n] {
        if {[regexp "^\\($clock (\[\\^v\])\\) r (\[-0-9.\]+):(\[-0-9.\]+) f (\[-0-9.\]+|---):(\[-0-9.\]+|---)" \
                $line -> edge rise_early rise_late fall_early fall_late]} {
            dict set found $edge [list $rise_early $rise_late $fall_early $fall_late]
        } elseif {[regexp "^\\($clock (\[\\^v\])\\) r ---:--- f (\[-0-9.\]+):(\[-0-9.\]+)" $line -> edge fall_early fall_late]} {
            dict set found $edge [list --- --- $fall_early $fall_late]
        }
    }
    return $found
}

set latency_file [open $::env(OUT)/latency_$tag.tsv w]
puts $latency_file "clock\tsink\tearly_ns\tlate_ns"
puts $report "\nclock latency by tree (ns):"
foreach clock [all_clocks] {
    if {[forwarded $clock]} continue
    set name [get_name $clock]
    set period [get_property $clock period]
    set groups {}
    foreach pin [all_registers -clock_pins] {
        set arrivals [edge_arrivals $pin $name]
        set full [get_full_name $pin]
        if {[string match *CLK_N $full]} {
            if {![dict exists $arrivals v]} continue
            lassign [dict get $arrivals v] - - early late
            set early [expr {$early - $period / 2}]
            set late [expr {$late - $period / 2}]
        } else {
            if {![dict exists $arrivals ^] || [lindex [dict get $arrivals ^] 0] eq "---"} continue
            lassign [dict get $arrivals ^] early late
        }
        set group [expr {[string match sky130_sram_* [get_property [$pin instance] ref_name]] ? "sram" :
            [string match u_clock_ctrl.u_core_mux.* $full] ? "mux" : [string match spare_* $full] ? "spare" : "tree"}]
        dict lappend groups $group [list $full $early $late]
        puts $latency_file [format "%s\t%s\t%.3f\t%.3f" $name $full $early $late]
    }
    if {![dict exists $groups tree]} continue
    set mux_out [edge_arrivals [get_pins [lindex $clock_roots 0]/[lindex $clock_roots 1]] $name]
    if {[dict exists $mux_out ^] && [lindex [dict get $mux_out ^] 0] ne "---"} {
        puts $report [format "  %-8s core clock root at %.3f to %.3f" $name {*}[lrange [dict get $mux_out ^] 0 1]]
    }
    dict for {group sinks} $groups {
        set early [tcl::mathfunc::min {*}[lmap sink $sinks { lindex $sink 1 }]]
        set late [tcl::mathfunc::max {*}[lmap sink $sinks { lindex $sink 2 }]]
        set mean [expr {[tcl::mathop::+ {*}[lmap sink $sinks { expr {([lindex $sink 1] + [lindex $sink 2]) / 2} }]] / [llength $sinks]}]
        puts $report [format "  %-8s %-4s %5d sinks  latency %.3f to %.3f, mean %.3f, spread %.3f" \
            $name $group [llength $sinks] $early $late $mean [expr {$late - $early}]]
    }
    if {[dict exists $groups sram]} {
        foreach sink [dict get $groups sram] {
            set pin [get_pins [lindex $sink 0]]
            lassign [dict get [edge_arrivals $pin $name] ^] rise_early rise_late
            lassign [dict get [edge_arrivals $pin $name] v] - - fall_early fall_late
            puts $report [format "    %-26s rise %.3f to %.3f, high at least %.3f, low at least %.3f" [lindex $sink 0] \
                $rise_early $rise_late [expr {$fall_early - $rise_late}] [expr {$period + $rise_early - $fall_late}]]
        }
    }
}
close $latency_file

# leaves
# Each clock gate with the load of its output net, its delay and the worst slew at its loads, for the rising edge.
proc net_load {net} {
    with_output_to_variable text { report_net -digits 4 [get_full_name $net] }
    if {![regexp {Total capacitance: ([0-9.]+)(-([0-9.]+))?} $text -> low - high]} {
        error "no capacitance reported for [get_full_name $net]"
    }
    expr {$high eq "" ? $low : $high}
}

set leaf_file [open $::env(OUT)/leaves_$tag.tsv w]
puts $leaf_file "leaf\tkind\tsinks\tload_pf\tclock_ns\tdelay_ns\tslew_ns"
foreach inst [get_cells -filter "ref_name =~ *dlclkp*"] {
    set name [get_full_name $inst]
    set output [get_pins $name/GCLK]
    set net [get_nets -of_objects $output]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set kind [expr {[llength [get_cells -of_objects $loads -filter "ref_name =~ sky130_sram_*"]] ? "port" :
        [string match spare_* $name] ? "spare" : [string match clock_leaf_* $name] ? "held" : "bank"}]
    set clock [get_property [get_pins $name/CLK] arrival_max_rise]
    set slew 0.0
    foreach load $loads {
        set slew [expr {max($slew, [get_property $load slew_max_rise])}]
    }
    puts $leaf_file [format "%s\t%s\t%d\t%.4f\t%.3f\t%.3f\t%.3f" $name $kind [llength $loads] [net_load $net] $clock \
        [expr {[get_property $output arrival_max_rise] - $clock}] $slew]
}
close $leaf_file
