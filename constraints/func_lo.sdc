set core_clock clk_lo
set stopped_clock clk_hi
source [file join [file dirname [info script]] clocks.sdc]

# low-rate mode
# The mux's gates are held at their enable inputs, clk_hi shut and clk_lo open, so that clk_lo alone reaches
# the core clock while the enable flops' own paths stay timed.
set_case_analysis 0 [get_pins u_clock_ctrl.u_core_mux.u_hi_gate/B]
set_case_analysis 1 [get_pins u_clock_ctrl.u_core_mux.u_lo_gate/B]

source [file join [file dirname [info script]] functional.sdc]
