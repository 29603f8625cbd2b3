set core_clock clk_hi
set stopped_clock clk_lo
source [file join [file dirname [info script]] clocks.sdc]

# high-rate mode
# The mux's gates are held at their enable inputs, clk_lo shut and clk_hi open, so that clk_hi alone reaches
# the core clock while the enable flops' own paths stay timed.
set_case_analysis 0 [get_pins u_clock_ctrl.u_core_mux.u_lo_gate/B]
set_case_analysis 1 [get_pins u_clock_ctrl.u_core_mux.u_hi_gate/B]

source [file join [file dirname [info script]] functional.sdc]
