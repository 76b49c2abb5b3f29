rtl/spol/stokes_port.sv
tests/unit/topctl/stokes_port_tb.sv
