rtl/chan/requant.sv
tests/unit/chan_units/requant_tb.sv
