set core_clock clk_hi
set stopped_clock clk_lo
source [file join [file dirname [info script]] clocks.sdc]

# high-rate mode
# The mux's low-side enable is held off and its high-side enable on, so clk_hi alone reaches the core clock.
set_case_analysis 0 [get_pins u_clock_ctrl.u_core_mux.u_lo_enable/Q]
set_case_analysis 1 [get_pins u_clock_ctrl.u_core_mux.u_hi_enable/Q]

source [file join [file dirname [info script]] functional.sdc]
