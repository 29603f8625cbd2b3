# test mode off: both test muxes pass the functional clocks and the reset synchronizers are in use
set_case_analysis 0 [get_ports test_mode]

# forwarded core clock
# adc_clk carries the core clock to the ADC, so it is a generated clock on its port and no unconstrained output,
# with the core clock's uncertainty.
create_generated_clock -name adc_clk -source [get_ports $core_clock] -master_clock $core_clock -divide_by 1 [get_ports adc_clk]
set core_period [get_property [get_clocks $core_clock] period]
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks adc_clk]
set_clock_uncertainty -hold 0.05 [get_clocks adc_clk]

source [file join [file dirname [info script]] environment.sdc]
source /opt/signoff/sdc.tcl

# adc interface
# The ADC launches its inputs on adc_clk and samples adc_rate on it, so both count from adc_clk at its pin. The
# pin leaves the tree ahead of the port registers, so the inputs' hold check covers that difference.
set adc_inputs [get_ports {adc_i[*] adc_q[*] adc_valid}]
set_input_delay -max [expr {0.45 * $core_period}] -clock adc_clk $adc_inputs
set_input_delay -min 0 -clock adc_clk $adc_inputs
set_output_delay -max [expr {0.40 * $core_period}] -clock adc_clk [get_ports adc_rate]
set_output_delay -min 0 -clock adc_clk [get_ports adc_rate]

# apb
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay -max 10.4 {*}[at_mean_arrival clk_sys] $apb_inputs
set_input_delay -min 0 {*}[at_mean_arrival clk_sys] $apb_inputs
set_output_delay -max 9.4 {*}[at_mean_arrival clk_sys] $apb_outputs
set_output_delay -min 0 {*}[at_mean_arrival clk_sys] $apb_outputs

# interrupt
# irq goes to the same fabric as the APB read data and takes its budget
set_output_delay -max 9.4 {*}[at_mean_arrival clk_sys] [get_ports irq]
set_output_delay -min 0 {*}[at_mean_arrival clk_sys] [get_ports irq]

# dma pass-through
set dma_inputs [get_ports {dma_in_data[*] dma_in_ctrl[*]}]
set dma_outputs [get_ports {dma_out_data[*] dma_out_ctrl[*]}]
set_input_delay -max 11.5 {*}[at_mean_arrival clk_sys] $dma_inputs
set_input_delay -min 0 {*}[at_mean_arrival clk_sys] $dma_inputs
set_output_delay -max 8.3 {*}[at_mean_arrival clk_sys] $dma_outputs
set_output_delay -min 0 {*}[at_mean_arrival clk_sys] $dma_outputs

# scan ports
# In functional modes scan_en and scan_in are static from the chip's test controller. They are still timed, at
# 4 ns (a third of the shortest core period), so that shift paths keep hold repair. Chains 0 to 6 and most of
# scan_en's flops are on the core clock. Chain 7 is on the system clock, and scan_en's own system-clock flops
# are reached across the core-to-clk_sys bound below.
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay -max 4.0 {*}[at_mean_arrival $core_clock] $core_scan_inputs
set_input_delay -min 0 {*}[at_mean_arrival $core_clock] $core_scan_inputs
set_input_delay -max 4.0 {*}[at_mean_arrival clk_sys] [get_ports {scan_in[7]}]
set_input_delay -min 0 {*}[at_mean_arrival clk_sys] [get_ports {scan_in[7]}]

# resets
# Both resets are asserted asynchronously and released through synchronizers, so each is bounded at the
# period of every clock that it reaches, with no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n] -to [get_clocks $core_clock]
set_max_delay 20.833 -ignore_clock_latency -from [get_ports {rst_core_n rst_sys_n}] -to [get_clocks clk_sys]
set_max_delay [get_property [get_clocks $stopped_clock] period] -ignore_clock_latency -from [get_ports rst_core_n] -to [get_clocks $stopped_clock]
set_false_path -hold -from [get_ports {rst_core_n rst_sys_n}]

# clock crossings
# The core clock, clk_sys and the stopped clock's side of the mux are asynchronous. Every path between them
# ends in a synchronizer or a handshake, or, from the high-side enable to the core's running rate, changes only
# while the core clock is stopped. Each is bounded at the capturing clock's period without hold checks.
set stopped_period [get_property [get_clocks $stopped_clock] period]
set_max_delay 20.833 -ignore_clock_latency -from [get_clocks [list $core_clock $stopped_clock]] -to [get_clocks clk_sys]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks [list clk_sys $stopped_clock]] -to [get_clocks $core_clock]
set_max_delay $stopped_period -ignore_clock_latency -from [get_clocks [list clk_sys $core_clock]] -to [get_clocks $stopped_clock]
set_false_path -hold -from [get_clocks [list $core_clock $stopped_clock]] -to [get_clocks clk_sys]
set_false_path -hold -from [get_clocks [list clk_sys $stopped_clock]] -to [get_clocks $core_clock]
set_false_path -hold -from [get_clocks [list clk_sys $core_clock]] -to [get_clocks $stopped_clock]
