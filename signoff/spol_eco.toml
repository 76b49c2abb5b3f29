include = "signoff/spol_eco.limits.toml"

# the patched sources' design description, which make writes beside the patched copy (scripts/eco_design.py)
design = "$build/eco/spol_eco.json"

[vars]
build = "build"

[files]
synth = "$build/spol_eco/1_synth.v"
def = "$build/spol_eco/6_final.def"
gds = "$build/spol_eco/6_final.gds"

# The change is made by metal alone on the base's routed top. Cells, their places, the clock tree,
# the pins and the masks from Via4 up are those of the base, so that only the lower masks are remade.
[frozen]
start = "$build/spol/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal-only ECO on spare cells of the routed base, rerouted on Metal1 to Metal4"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The plan's 33 nets whose pins change (doc/plan.rst, Changed nets), and up to three
# neighbours that the detailed router may move aside below Via4 to clear its rules.
[[goal]]
figure = "nets_rerouted"
max = 36

[[mode]]
name = "func"
sdc = ["constraints/spol.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spol.sdc"]

# scan and shift budgets, derived in the constraints document
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# the base's partition, which the change leaves as it is
[[macro]]
name = "chan"
lef = "$build/chan/chan.lef"
gds = "$build/chan/6_final.gds"
lib = { slow = "$build/chan/chan_slow.lib", typical = "$build/chan/chan_typ.lib", fast = "$build/chan/chan_fast.lib" }

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_link.req", "u_ring.u_core.ack"]
reason = "request and acknowledge of the ring node's four-phase handshake, each through a sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_link.held_*", "u_ring.u_core.held_*"]
reason = "command, address and write data held by the ring side, and read data held by the core side, are stable while the request or acknowledge crosses"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
to = ["u_chan*"]
modes = ["func"]
reason = "the partitions synchronize both resets themselves, which their own sign-off checks"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "both resets assert asynchronously and release through reset_sync, and each enters the other domain through a sync_2ff"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and the tester holds both resets inactive while it shifts"

# Power takes the run named *workload* by default. It is not named here, because every run of the
# patched bench also names the folder of the patched cases, which is part of the run's name.
