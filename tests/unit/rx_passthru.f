rtl/rx_passthru.sv
tests/unit/rx_passthru_tb.sv
