# cells by unit
# In the flat netlist only registers, macros and instantiated cells keep their unit's name. Each other cell is
# counted with the first unit whose registers or macros it feeds, by a search back from their inputs.
proc unit_of {name} {
    expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : ""}
}

set owner [dict create]
set queue {}
foreach inst [$block getInsts] {
    set unit [unit_of [$inst getName]]
    if {$unit ne "" && ![string match _* [$inst getName]]} {
        dict set owner [$inst getName] $unit
        lappend queue $inst
    }
}
while {[llength $queue]} {
    set next {}
    foreach inst $queue {
        set unit [dict get $owner [$inst getName]]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach source [[$iterm getNet] getITerms] {
                if {![$source isOutputSignal]} continue
                set driver [$source getInst]
                if {[dict exists $owner [$driver getName]]} continue
                dict set owner [$driver getName] $unit
                lappend next $driver
            }
        }
    }
    set queue $next
}

set counts [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set unit [expr {[dict exists $owner [$inst getName]] ? [dict get $owner [$inst getName]] : "(ports)"}]
    dict incr counts $unit
}
set listing [open $::env(OUT)/unit_cells.txt w]
puts $listing [format "%-16s %8s" unit cells]
foreach unit [lsort [dict keys $counts]] {
    puts $listing [format "%-16s %8d" $unit [dict get $counts $unit]]
}
puts $listing [format "%-16s %8d" total [tcl::mathop::+ {*}[dict values $counts]]]
close $listing
