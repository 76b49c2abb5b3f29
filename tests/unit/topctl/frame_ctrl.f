rtl/common/spol_pkg.sv
rtl/common/reset_sync.sv
rtl/spol/frame_ctrl.sv
tests/unit/topctl/frame_ctrl_tb.sv
