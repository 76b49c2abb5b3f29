+define+FUNCTIONAL
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
-v ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
-v ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
-v ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
rtl/common/clock_gate.sv
rtl/common/sram_gate.sv
rtl/common/sram_port.sv
rtl/common/sram_2p_256x32.sv
rtl/chan/fft_pkg.sv
rtl/chan/fft_delay.sv
rtl/chan/fft_sram_delay.sv
rtl/chan/fft_bf2i.sv
rtl/chan/fft_bf2ii.sv
rtl/chan/fft_twiddle.sv
rtl/chan/fft.sv
tests/unit/fft/fft_tb.sv
