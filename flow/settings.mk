# synthesis
FFT_LEN ?=
# the partition's clock gates on register enables need its resets timed (constraints/chan.sdc)
chan_SYNTH_MODE = synth
spol_SYNTH_MODE = $(MODE)

# floorplan
CORE_UTILIZATION = 62
SCAN_FLOP_AREA = 63.504
# growth of the standard-cell area from the scan-swapped netlist to the routed
# layout, measured on chan-route-14 (348,711 to 385,671 um2)
chan_LAYOUT_GROWTH = 0.106
spol_LAYOUT_GROWTH = 0.165
DIE_ASPECT = 1.6
# The block and partition outlines are frozen, as the locked limits hold them.
# flow/plan_chan.py reports the utilization that the frozen partition gives.
spol_DIE_WIDTH = 3295.68
spol_DIE_HEIGHT = 2060.10
chan_DIE_WIDTH = 992.64
chan_DIE_HEIGHT = 1001.70
ARRAY_CHANNEL = 40
CHAN_PAIR_CHANNEL = 40
ACCUM_PAIR_CHANNEL = 60
MACRO_HALO = 5
MIN_ROUTING_LAYER = Metal2
chan_MAX_ROUTING_LAYER = Metal5
spol_MAX_ROUTING_LAYER = TopMetal1

# scan
SCAN_MAX_CHAIN = 800
chan_SCAN_CHAINS = 7
spol_SCAN_CHAINS = 7

# placement
PORT_BUFFER = sg13g2_buf_4
PLACE_DENSITY = 0.68
PLACE_SEED = 1
SLEW_MARGIN = 20
CAP_MARGIN = 20
chan_SETUP_SLACK_MARGIN = 0.0
# The top's routed slack read 0.15 ns lower in sign-off than in the flow,
# and a margin of 0.2 ns still left one multiplier path 2 ps short there.
spol_SETUP_SLACK_MARGIN = 0.3

# Spare cells, placed ahead of global placement (doc/plan.rst, Spare cells).
# Kinds are lists of masters separated by /, dealt in turn to the grid points.
# The partition's kinds are small, because its utilization band leaves
# about 1,500 um2 for spares.
chan_SPARE_KINDS = sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nor2_1 / sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_buf_1 / \
  sg13g2_xor2_1 sg13g2_mux2_1 / sg13g2_dfrbp_1
spol_SPARE_KINDS = sg13g2_inv_1 sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1 \
  sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_buf_1 / sg13g2_dfrbp_1 sg13g2_dfrbp_1 sg13g2_xor2_1 sg13g2_mux2_1 sg13g2_inv_1
chan_SPARE_PITCH = 180
spol_SPARE_PITCH = 150
chan_SPARE_CONTROL = u_ring.* u_regs.* u_ctrl.* u_requant.*
spol_SPARE_CONTROL = u_ring.* u_regs.* u_frame_ctrl.*
chan_SPARE_CONTROL_PITCH = 120
spol_SPARE_CONTROL_PITCH = 70
SPARE_CLUSTER_ROWS = 2
SPARE_TIE_LOW = sg13g2_tielo
SPARE_TIE_HIGH = sg13g2_tiehi
SPARE_HIGH_PINS = RESET_B
SPARE_TIE_FANOUT = 8

# reset trees, built on the placed design (doc/plan.rst, Reset distribution)
RESET_SYNCS = u_core_reset u_ring_reset
RESET_LEAF_FANOUT = 8
RESET_TRUNK_FANOUT = 4
RESET_LEAF_BUFFER = sg13g2_buf_4
RESET_BUFFER = sg13g2_buf_8
RESET_TRUNK_BUFFER = sg13g2_buf_16
RESET_ROOT_BUFFER = sg13g2_buf_16

# clock tree
# The leaves take sg13g2_buf_1, which draws a third of the internal power of
# sg13g2_buf_4, and no level below the root takes sg13g2_buf_16 (doc/plan.rst,
# Clocking).
chan_CTS_BUFFERS = sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
chan_CTS_LEAF_BUFFER = sg13g2_buf_1
spol_CTS_BUFFERS = $(chan_CTS_BUFFERS)
spol_CTS_LEAF_BUFFER = $(chan_CTS_LEAF_BUFFER)
CTS_ROOT_BUFFER = sg13g2_buf_16
# The SRAM wrappers' registers are padded with these to the other registers'
# mean and to the lead floor below (doc/plan.rst, SRAM clock lead).
SRAM_CLOCK_BUFFER = sg13g2_buf_8
SRAM_PAD_STEP = 0.16
# Each request register must lead its macro's clock pin by the floor, in ns at
# slow and at fast: the macros' largest hold at the clock slew below, with the
# hold uncertainty, less the register's clock to output (doc/plan.rst, SRAM
# clock lead).
SRAM_LEAD_FLOOR_slow = 0.92
SRAM_LEAD_FLOOR_fast = 0.37
SRAM_CLOCK_SLEW_slow = 0.45
SRAM_CLOCK_SLEW_fast = 0.17
# the tree stage pads to the floor and this margin for routing
SRAM_LEAD_MARGIN_slow = 0.02
SRAM_LEAD_MARGIN_fast = 0.01
# an SRAM gate stands this far outside its macro's edge, in um
SRAM_GATE_OFFSET = 10
# the one load of an SRAM gate beside its macro pins
SRAM_GATE_BUFFER = sg13g2_buf_4
# weaker cells for the pad by the gate, tried in turn before one more pad
SRAM_PAD_TRIMS = sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1
# insertion aims, the mean at the registers in ns (doc/plan.rst, Clock trees)
chan_CLOCK_LATENCY_AIM = 1.2
spol_CLOCK_LATENCY_AIM = 2.5
# partition clock pins at the top
CLOCK_TRUNK_BUFFER = sg13g2_buf_16
CLOCK_TRUNK_SPAN = 400
CLOCK_FANOUT = 8
# Hold margins of the repair stages, each the 99th percentile of how much better
# that stage read hold than sign-off at the fast corner (doc/constraints.rst, Hold
# margins). The top repairs hold on global-route parasitics first, because the
# placement estimate reads the partitions' far clock pins late.
chan_CTS_HOLD_MARGIN = 0.10
spol_CTS_HOLD_MARGIN =
chan_GRT_HOLD_MARGIN = 0.05
spol_GRT_HOLD_MARGIN = 0.09
# The specification keeps 0.2 ns of setup slack at the slow corner, and the ECO
# stage reads about 0.1 ns less than sign-off at the top.
ECO_SETUP_MARGIN = 0.2
chan_ECO_HOLD_MARGIN = 0.02
spol_ECO_HOLD_MARGIN = 0.05
# An SRAM input pin above this slew at the ECO stage gets a buffer beside it.
# The limit is 0.595 ns at slow, and sign-off's extraction read such a pin
# 0.012 ns slower than the flow's.
ECO_SRAM_PIN_SLEW = 0.5
ECO_SRAM_PIN_BUFFER = sg13g2_buf_4

# global route
GRT_ADJUST_METAL2 = 0.65
chan_GRT_ADJUST_METAL3 = 0.5
# The channel between the partition rows takes the scan, ring, clock and reset
# nets of all four partitions, and overflowed on Metal3 at 0.5.
spol_GRT_ADJUST_METAL3 = 0.3
GRT_ADJUST_UPPER = 0.15
ANTENNA_CELL = sg13g2_antennanp
ANTENNA_MARGIN = 10

# detailed route
FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
DRT_END_ITER = 64
DRT_SEED = 1
