set core_clock clk_lo
set stopped_clock clk_hi
source [file join [file dirname [info script]] clocks.sdc]

# low-rate mode
# The mux's high-side enable is held off and its low-side enable on, so clk_lo alone reaches the core clock.
set_case_analysis 0 [get_pins u_clock_ctrl.u_core_mux.u_hi_enable/Q]
set_case_analysis 1 [get_pins u_clock_ctrl.u_core_mux.u_lo_enable/Q]

source [file join [file dirname [info script]] functional.sdc]
