read_db $::env(IN_DB)
set block [ord::get_db_block]
set group $::env(SPARE_GROUP)

# the two registers nearest to the group's inverter
set inverter [$block findInst ${group}_inv_1]
set nand [$block findInst ${group}_nand2_1]
lassign [$inverter getLocation] spare_x spare_y
set registers {}
foreach inst [$block getInsts] {
    if {![regexp {__s?e?df} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set q [$inst findITerm Q]
    if {$q eq "NULL" || [$q getNet] eq "NULL"} continue
    lassign [$inst getLocation] x y
    lappend registers [list [expr {abs($x - $spare_x) + abs($y - $spare_y)}] $inst]
}
set registers [lsort -integer -index 0 $registers]
set first [[[lindex $registers 0 1] findITerm Q] getNet]
set second [[[lindex $registers 1 1] findITerm Q] getNet]

# the change
# The inverter takes the first register's output, the nand its second input from the inverter and its first
# from the second register.
set changed [list $first $second]
set new_net [odb::dbNet_create $block ${group}_change]
lappend changed $new_net
foreach {inst pin net} [list $inverter A $first $nand A $second $nand B $new_net $inverter Y $new_net] {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL" && [lsearch -exact $changed $old] < 0} {
        lappend changed $old
    }
    $inst setDoNotTouch 0
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        $iterm disconnect
    }
    $iterm connect $net
    $inst setDoNotTouch 1
    puts "patched unrouted: [$inst getName]/$pin to [$net getName]"
}
foreach net $changed {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

write_def $::env(OUT)/$::env(DESIGN_TOP).def
set stream [open $::env(OUT)/nets.txt w]
foreach net $changed {
    puts $stream [$net getName]
}
close $stream
