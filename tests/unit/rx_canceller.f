rtl/rx_cmul.sv
rtl/rx_canceller.sv
tests/unit/rx_canceller_tb.sv
