SYNTH_EXE ?= gatesyn
PNR_EXE ?= laypnr
SIM_EXE ?= poppy
EQUIV_EXE ?= eqcheck
PICTURE_EXE ?= openroad
EXTRACT_EXE ?= openroad

THREADS ?= 8

# synthesis
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_DONT_USE = sg13g2_sdf* sg13g2_dfrbp_* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dl*
SYNTH_RUN = $(SYNTH_EXE) $(SYNTH_SCRIPT)
chan_SYNTH_CLOCK_GATING = -cells sg13g2_slgcp_1 -min_bits 4
spol_SYNTH_CLOCK_GATING =

# place and route
PNR_RUN = $(PNR_EXE) -exit -no_splash -threads $(THREADS)
PICTURE_RUN = QT_QPA_PLATFORM=offscreen $(PICTURE_EXE) -exit -no_splash -threads 2
# highlighting needs the viewer's own session, drawn off screen
PICTURE_GUI_RUN = QT_QPA_PLATFORM=offscreen $(PICTURE_EXE) -gui -exit -no_splash -threads 2

# The views' parasitics are extracted by OpenROAD's extractor, as sign-off
# extracts them. laypnr's own extraction of the same layout with the same rules
# reads 7 to 10% more wire capacitance (clknet_0_clk of the top 0.555 against
# 0.505 pF), which moved the views' port slacks by up to 0.1 ns at slow.
EXTRACT_RUN = $(EXTRACT_EXE) -exit -no_splash -threads $(THREADS)

# The tree builder spends skew on data paths unless it is bounded. 0.15 ns
# stays under the 2% of the clk period that sign-off allows at port registers.
CTS_TOOL_ARGS = -max_skew 0.15
chan_CTS_TOOL_ARGS = $(CTS_TOOL_ARGS)
# Sign-off allows 150 ps of clock slew at the typical corner, about 230 ps at
# the slow one that the tree is built at. Two register clock pins of the
# top's first routed layout reached 180 ps.
spol_CTS_TOOL_ARGS = $(CTS_TOOL_ARGS) -max_sink_slew 0.2

# sourced by every layout stage once the design is read
PNR_SETUP = tools/pnr_setup.tcl

# Hold repair pads ends that already meet its margin unless told not to; at the
# top's ECO stage that took 1,345 of 1,535 buffers (runs/hold_causes_spol-route-12.rst).
HOLD_TOOL_ARGS = -hold_missed_only
