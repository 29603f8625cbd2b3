source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(IN_DB)
set block [ord::get_db_block]

# connections of the change, one pin a line
set rows [open $::env(CONNECTIONS)]
gets $rows
set changed {}
while {[gets $rows line] >= 0} {
    lassign [split $line \t] inst_name pin_name net_name purpose
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "change: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "change: $inst_name has no pin $pin_name"
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        $net setSigType SIGNAL
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        lappend changed $old
    }
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    lappend changed $net
}
close $rows

# the spares keep their protection from repair
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![string match *_sdfrtp_* [$inst getName]] \
        && ![string match *_leaf [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

# every changed net loses its wiring and is routed again
set names {}
foreach net [lsort -unique $changed] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend names [$net getName]
}

# the list must equal the mapped one
set listed {}
set list_file [open $::env(NETS)]
while {[gets $list_file line] >= 0} {
    if {$line ne "" && ![string match "#*" $line]} {
        lappend listed $line
    }
}
close $list_file
if {[lsort $listed] ne [lsort $names]} {
    error "change: the nets changed in the database differ from $::env(NETS)"
}
puts "change: [llength $names] nets reconnected and unrouted"

write_db $::env(OUT)/$::env(DESIGN_TOP).odb
write_def $::env(OUT)/$::env(DESIGN_TOP).def
write_verilog $::env(OUT)/$::env(DESIGN_TOP).v
