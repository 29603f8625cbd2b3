source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(IN_DB)
set ::clock_tree_built 1
source $::env(PLATFORM)/setRC.tcl
read_sdc $::env(FLOW_SDC)
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]

# worst setup and hold slack through each net of the change
set list_file [open $::env(NETS)]
set report [open $::env(REPORT) w]
puts $report "net\tsetup_ns\thold_ns"
while {[gets $list_file name] >= 0} {
    if {$name eq "" || [string match "#*" $name]} continue
    set net [get_nets -quiet $name]
    if {$net eq ""} {
        error "change paths: no net $name"
    }
    set slacks {}
    foreach delay {max min} {
        set worst ""
        foreach path [find_timing_paths -through $net -path_delay $delay -group_path_count 1] {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
        lappend slacks [expr {$worst eq "" ? "-" : [format %.3f $worst]}]
    }
    puts $report "$name\t[join $slacks \t]"
}
close $list_file
close $report
