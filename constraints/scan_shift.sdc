source [file join [file dirname [info script]] clocks.sdc]

create_clock -name clk_scan -period 40 [get_ports clk_scan]
set_clock_uncertainty -setup 1.2 [get_clocks clk_scan]
set_clock_uncertainty -hold 0.05 [get_clocks clk_scan]

# scan shift
# Test mode puts clk_scan on both trees and bypasses the reset synchronizers, and scan_en selects the
# shift path into every scan flop and holds the clock gates open.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# one clock for each tree
# clk_scan enters the core tree at the north test mux and the system tree at the south one, some 2 ns apart.
# Each tree gets a clock of its own, so that every port is timed against the tree of its registers, and the
# functional paths between the trees, which no chain takes, are bounded as crossings below.
create_generated_clock -name scan_core -source [get_ports clk_scan] -master_clock clk_scan -divide_by 1 \
    [get_pins u_clock_ctrl.u_core_clock_inv/Y]
create_generated_clock -name scan_sys -source [get_ports clk_scan] -master_clock clk_scan -divide_by 1 \
    [get_pins u_clock_ctrl.u_sys_clock_inv/Y]
set_clock_uncertainty -setup 1.2 [get_clocks {scan_core scan_sys}]
set_clock_uncertainty -hold 0.05 [get_clocks {scan_core scan_sys}]

# forwarded core clock
# adc_clk carries the core tree's clock in this mode, so it is a generated clock on its port and no
# unconstrained output.
create_generated_clock -name adc_clk -source [get_pins u_clock_ctrl.u_core_clock_inv/Y] -master_clock scan_core \
    -divide_by 1 [get_ports adc_clk]

source [file join [file dirname [info script]] environment.sdc]
source /opt/signoff/sdc.tcl

# tester ports
# The 25 MHz tester drives every input and strobes every output 12 ns (30% of the period) from the scan clock.
set core_inputs [get_ports {adc_i[*] adc_q[*] adc_valid scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {adc_rate scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay -max 12 {*}[at_mean_arrival scan_core] $core_inputs
set_input_delay -min 0 {*}[at_mean_arrival scan_core] $core_inputs
set_output_delay -max 12 {*}[at_mean_arrival scan_core] $core_outputs
set_output_delay -min 0 {*}[at_mean_arrival scan_core] $core_outputs

set sys_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] dma_in_* scan_in[7]}]
set sys_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr irq dma_out_* scan_out[7]}]
set_input_delay -max 12 {*}[at_mean_arrival scan_sys] $sys_inputs
set_input_delay -min 0 {*}[at_mean_arrival scan_sys] $sys_inputs
set_output_delay -max 12 {*}[at_mean_arrival scan_sys] $sys_outputs
set_output_delay -min 0 {*}[at_mean_arrival scan_sys] $sys_outputs

# resets
# In test mode the reset ports reach the flops directly, and the mux's own flops keep their clocks, so both
# resets are bounded at the period of each clock that they reach, with no hold check.
set_max_delay 40 -ignore_clock_latency -from [get_ports {rst_core_n rst_sys_n}] -to [get_clocks {scan_core scan_sys}]
set_max_delay 12.5 -ignore_clock_latency -from [get_ports rst_core_n] -to [get_clocks clk_hi]
set_max_delay 31.25 -ignore_clock_latency -from [get_ports rst_core_n] -to [get_clocks clk_lo]
set_false_path -hold -from [get_ports {rst_core_n rst_sys_n}]

# clock crossings
# The mux's flops stay on clk_hi and clk_lo while the rest shifts, and the two trees meet only on functional
# paths that scan_en shuts off. Every path between these clocks ends in a synchronizer or a flop that loads its
# scan input, and is bounded at the capturing clock's period without hold checks.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks {scan_core scan_sys clk_lo}] -to [get_clocks clk_hi]
set_max_delay 31.25 -ignore_clock_latency -from [get_clocks {scan_core scan_sys clk_hi}] -to [get_clocks clk_lo]
set_max_delay 40 -ignore_clock_latency -from [get_clocks {clk_hi clk_lo scan_sys}] -to [get_clocks scan_core]
set_max_delay 40 -ignore_clock_latency -from [get_clocks {clk_hi clk_lo scan_core}] -to [get_clocks scan_sys]
set_false_path -hold -from [get_clocks {scan_core scan_sys clk_lo}] -to [get_clocks clk_hi]
set_false_path -hold -from [get_clocks {scan_core scan_sys clk_hi}] -to [get_clocks clk_lo]
set_false_path -hold -from [get_clocks {clk_hi clk_lo scan_sys}] -to [get_clocks scan_core]
set_false_path -hold -from [get_clocks {clk_hi clk_lo scan_core}] -to [get_clocks scan_sys]
