source [file join [file dirname [info script]] .. .. constraints func_hi.sdc]

# the mux picked by constants on its enable flops, which leaves their own paths untimed
set_case_analysis 0 [get_pins u_clock_ctrl.u_core_mux.u_lo_enable/Q]
set_case_analysis 1 [get_pins u_clock_ctrl.u_core_mux.u_hi_enable/Q]
