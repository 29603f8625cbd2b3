create_clock -name clk_hi -period 12.5 [get_ports clk_hi]
set_clock_uncertainty -setup 0.375 [get_clocks clk_hi]
set_clock_uncertainty -hold 0.05 [get_clocks clk_hi]

create_clock -name clk_lo -period 31.25 [get_ports clk_lo]
set_clock_uncertainty -setup 0.9375 [get_clocks clk_lo]
set_clock_uncertainty -hold 0.05 [get_clocks clk_lo]

# 3% of 20.833 ns rounds down to 0.6250, below the limit, so the setup figure is written out
create_clock -name clk_sys -period 20.833 [get_ports clk_sys]
set_clock_uncertainty -setup 0.625 [get_clocks clk_sys]
set_clock_uncertainty -hold 0.05 [get_clocks clk_sys]
