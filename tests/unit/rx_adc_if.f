rtl/rx_clock_gate.sv
rtl/rx_adc_if.sv
tests/unit/rx_adc_if_tb.sv
