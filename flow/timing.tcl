source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(IN_DB)
set mode $::env(MODE)
set clock_tree [expr {[info exists ::env(CLOCK_TREE)] && $::env(CLOCK_TREE)}]
if {$clock_tree} {
    set ::clock_tree_built 1
}
# a report at another corner than the slow one carries the corner in its file names
set tag [expr {[info exists ::env(CORNER)] ? "${mode}_$::env(CORNER)" : $mode}]
source $::env(PLATFORM)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# parasitics
# A routed layout is timed from the SPEF of its corner, read after the SDC so that the SDC's loads are in place.
if {[info exists ::env(SPEF)]} {
    read_sdc $::env(FLOW_SDC)
    read_spef $::env(SPEF)
    set parasitics "parasitics of [file tail $::env(SPEF)]"
} else {
    estimate_parasitics -placement
    read_sdc $::env(FLOW_SDC)
    set parasitics "placement parasitics"
}
if {$clock_tree} {
    set_propagated_clock [all_clocks]
}

set report [open $::env(OUT)/timing_$tag.rpt w]
puts $report "mode $mode, [expr {$clock_tree ? {propagated clocks} : {ideal clocks}}], $parasitics, [file tail $::env(CELL_LIB)]"

# slack by clock
# A clock forwarded from an output port captures nothing and is left out.
proc forwarded {clock} {
    foreach source [get_property $clock sources] {
        if {[get_property $source is_port] && [get_property $source direction] eq "output"} {
            return 1
        }
    }
    return 0
}

foreach side {max min} {
    foreach path [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        set clock [get_property $path endpoint_clock]
        if {$clock ne ""} {
            set worst($side,[get_name $clock]) [get_property $path slack]
        }
    }
}
foreach clock [all_clocks] {
    set name [get_name $clock]
    if {[forwarded $clock]} continue
    foreach side {max min} {
        if {![info exists worst($side,$name)]} {
            set worst($side,$name) none
        }
    }
    puts $report [format "clock %-8s period %7.3f  setup WNS %s  hold WNS %s" $name [get_property $clock period] \
        $worst(max,$name) $worst(min,$name)]
}
puts $report [format "design setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
puts $report [format "design slew violations %d, capacitance violations %d, fanout violations %d" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]

# constraints that leave paths open
# A clock's own source port, such as the forwarded adc_clk, is no open endpoint.
with_output_to_variable setup_check { check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks }
set sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend sources [get_full_name $source]
    }
}
set open_ends {}
set heading ""
foreach line [split $setup_check \n] {
    if {[string match Warning:* $line]} {
        set heading $line
    } elseif {[string trim $line] ne "" && [string trim $line] ni $sources} {
        lappend open_ends "$heading [string trim $line]"
    }
}
puts $report "\ncheck_setup: [llength $open_ends] open"
foreach line $open_ends {
    puts $report "  $line"
}

# worst paths
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 > $::env(OUT)/paths_$tag.rpt
report_checks -path_delay min -group_path_count 3 -digits 3 >> $::env(OUT)/paths_$tag.rpt

# sram reads
puts $report "\nSRAM read data, worst setup slack:"
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set paths [find_timing_paths -from [get_pins [$inst getName]/dout*] -path_delay max -group_path_count 1]
    if {![llength $paths]} {
        puts $report [format "  %-22s no timed path" [$inst getName]]
        continue
    }
    puts $report [format "  %-22s %7.3f" [$inst getName] [get_property [lindex $paths 0] slack]]
}

# clock mux enables
# The case analysis that picks the core clock must leave the enable flops' own paths timed.
puts $report "\nclock mux enables, worst setup slack:"
set untimed_enables {}
foreach pin [get_pins u_clock_ctrl.u_core_mux.u_*_enable/CLK_N] {
    set name [get_full_name [get_property $pin instance]]
    set paths [find_timing_paths -from $pin -path_delay max -group_path_count 1]
    if {![llength $paths]} {
        puts $report [format "  %-36s no timed path" $name]
        lappend untimed_enables $name
        continue
    }
    puts $report [format "  %-36s %7.3f" $name [get_property [lindex $paths 0] slack]]
}

# clock arrival at the sinks
if {$clock_tree} {
    source [file join [file dirname [info script]] clock_report.tcl]
}
close $report

if {[info exists ::env(CHECK)] && $::env(CHECK) && [llength $open_ends]} {
    puts stderr "timing check failed in $mode: unconstrained endpoints or unclocked registers, see $::env(OUT)/timing_$tag.rpt"
    exit 1
}
if {[info exists ::env(CHECK)] && $::env(CHECK) && [llength $untimed_enables]} {
    puts stderr "timing check failed in $mode: no timed path from $untimed_enables, see $::env(OUT)/timing_$tag.rpt"
    exit 1
}
