rtl/common/spol_pkg.sv
rtl/spol/spol_regs.sv
tests/unit/topctl/spol_regs_tb.sv
