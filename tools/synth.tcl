set top $::env(DESIGN_TOP)
set out $::env(SYNTH_DIR)
set_thread_count $::env(SYNTH_THREADS)

# libraries
# The standard cells come first because the first Liberty file sets the units.
read_liberty -dont_use $::env(DONT_USE_CELLS) $::env(CELL_LIB)
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}

# registers as written
# Constant and equal registers stay under their RTL names and polarity, so that the sign-off RTL check and
# the equivalence checker can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# A counting run keeps the units apart and writes only their cell counts.
set counting [expr {[info exists ::env(SYNTH_UNITS)] && $::env(SYNTH_UNITS) ne ""}]
if {$counting} {
    set_keep_hierarchy {*}$::env(SYNTH_UNITS)
}

read_rtl -top $top -parameter TAPS=$::env(TAPS) {*}$::env(RTL_FILES)
link_design

# instantiated kit cells
# The clock mux, the test muxes and the clock gate are kit cells in the RTL. They stay as written, a gate
# whose enable is constant too.
set instantiated {}
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell liberty_cell] ne ""} {
        lappend instantiated $cell
    }
}
set_dont_touch $instantiated
puts "instantiated library cells: [llength $instantiated]"

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

if {$counting} {
    synthesize
    report_cell_usage > $out/cell_usage.txt
    set usage [open $out/cell_usage.txt]
    set summary [open $out/unit_cells.txt w]
    puts $summary [format "%-16s %8s %12s" unit cells area_um2]
    foreach line [split [read $usage] \n] {
        regexp {^=== (.+) ===} $line -> unit
        if {[regexp {^\s+(\d+)\s+([0-9.]+) cells$} $line -> cells area]} {
            puts $summary [format "%-16s %8d %12.0f" $unit $cells $area]
        }
    }
    close $usage
    close $summary
    exit
}

# A later synthesis of a changed text (a metal-only change) builds its operators as this one did, from the
# choices that this one writes, so that its netlist can be proved against this layout.
set like {}
if {[info exists ::env(SYNTH_LIKE)] && $::env(SYNTH_LIKE) ne ""} {
    set like [list -like $::env(SYNTH_LIKE)]
}
synthesize -stages $out/stages -removed $out/removed.txt {*}$like
report_choices > $out/choices.txt
report_results > $out/results.txt
report_cell_usage -flat > $out/cell_usage.txt
write_netlist $out/$top.v
