rtl/common/sync_2ff.sv
rtl/common/reset_sync.sv
rtl/common/ring_link.sv
rtl/common/ring_core_side.sv
rtl/common/ring_node.sv
tests/unit/ring/ring_stub.sv
tests/unit/ring/ring_tb.sv
