rtl/common/clock_gate.sv
rtl/common/sram_gate.sv
rtl/common/sram_port.sv
rtl/common/sram_2p_256x32.sv
rtl/common/sram_2p_256x16.sv
rtl/common/sram_1p_256x48.sv
rtl/chan/pfb.sv
tests/unit/chan_units/pfb_tb.sv
