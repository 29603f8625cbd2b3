# scan flops
# Every flop but the clock mux's own becomes the kit's scan flop with the same function, under its old name.
# The shift enable goes to SCE now, and the chains are stitched to SCD after the first placement.
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(sky130_fd_sc_hd__)(e?df\w+)$} [$master getName] -> prefix kind]} continue
    if {[string match $scan_unswapped [$inst getName]]} continue
    set scan [$db findMaster ${prefix}s$kind]
    if {$scan eq "NULL"} {
        error "no scan flop for [$master getName] at [$inst getName]"
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    $inst rename ${name}_plain
    set flop [odb::dbInst_create $block $scan $name]
    dict for {pin net} $nets {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SCE] connect $scan_enable
    odb::dbInst_destroy $inst
    incr swapped
}
puts "scan flops: $swapped swapped"
