# unit benches of the top's control and the top smoke run: make unit-topctl
TOPCTL_DIR = tests/unit/topctl
TOPCTL_BUILD = $(BUILD)/unit/topctl
TOPCTL_SEED ?= 1
SC_VERILOG_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# run name: bench, then its parameters
topctl_unit_runs = frame_ctrl_64 frame_ctrl_64_near frame_ctrl_64_far frame_ctrl_64_early frame_ctrl_64_late \
  frame_ctrl_128 frame_ctrl_256 \
  stokes_port stokes_port_shallow spol_regs
topctl_smoke_runs = smoke_64 smoke_128 smoke_256

# the latencies are sync to the correlator's first bin (FFT latency + 11) and the extremes the tag FIFO takes
topctl_frame_ctrl_64 = frame_ctrl FFT_LEN=64 LATENCY=84
topctl_frame_ctrl_64_near = frame_ctrl FFT_LEN=64 LATENCY=40
topctl_frame_ctrl_64_far = frame_ctrl FFT_LEN=64 LATENCY=126
# the solve ends on either side of the last edge that lets the next integration start one frame earlier
topctl_frame_ctrl_64_early = frame_ctrl FFT_LEN=64 LATENCY=84 SOLVE_EXTRA=25
topctl_frame_ctrl_64_late = frame_ctrl FFT_LEN=64 LATENCY=84 SOLVE_EXTRA=26
topctl_frame_ctrl_128 = frame_ctrl FFT_LEN=128 LATENCY=151
topctl_frame_ctrl_256 = frame_ctrl FFT_LEN=256 LATENCY=280
topctl_stokes_port = stokes_port DEPTH=6 SOLVE_LATENCY=22
topctl_stokes_port_shallow = stokes_port DEPTH=4 SOLVE_LATENCY=5
topctl_spol_regs = spol_regs

topctl_bench = $(word 1,$(topctl_$(1)))
topctl_parameters = $(wordlist 2,9,$(topctl_$(1)))

topctl_models = $(SC_VERILOG_DIR)/sg13g2_udp.v $(SC_VERILOG_DIR)/sg13g2_stdcell.v \
  $(foreach m,$(chan_MACROS) $(spol_MACROS),$(SRAM_DIR)/verilog/$(m).v) \
  $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: unit-topctl
.PRECIOUS: $(TOPCTL_BUILD)/spol_pkg_%.sv $(TOPCTL_BUILD)/smoke_%.f
unit-topctl: $(foreach run,$(topctl_unit_runs) $(topctl_smoke_runs),$(TOPCTL_BUILD)/$(run).pass)

# the smoke run at other lengths takes a copy of spol_pkg with FFT_LEN changed
$(TOPCTL_BUILD)/spol_pkg_%.sv: rtl/common/spol_pkg.sv
	mkdir -p $(@D)
	sed 's/localparam int FFT_LEN = [0-9]*;/localparam int FFT_LEN = $*;/' $< > $@
	grep -q 'FFT_LEN = $*;' $@

# packages ahead of the modules that import them
$(TOPCTL_BUILD)/smoke_%.f: $(TOPCTL_BUILD)/spol_pkg_%.sv $(MAKEFILE_LIST) $(spol_SOURCES)
	printf '%s\n' $< $(filter-out rtl/common/spol_pkg.sv,$(filter %_pkg.sv,$(spol_SOURCES))) \
	  $(filter-out %_pkg.sv,$(spol_SOURCES)) $(topctl_models) $(TOPCTL_DIR)/spol_smoke_tb.sv > $@

$(topctl_smoke_runs:%=$(TOPCTL_BUILD)/%.pass): $(TOPCTL_BUILD)/%.pass: $(TOPCTL_BUILD)/%.f $(TOPCTL_DIR)/spol_smoke_tb.sv
	$(call sim_run,$<,spol_smoke_tb,$(TOPCTL_SEED)) > $(@:.pass=.log) 2>&1
	grep -q 'spol_smoke_tb: PASS' $(@:.pass=.log)
	touch $@

# reset_sync places a kit cell
$(TOPCTL_BUILD)/cells.f: $(MAKEFILE_LIST)
	mkdir -p $(@D)
	printf '%s\n' +define+FUNCTIONAL -v $(SC_VERILOG_DIR)/sg13g2_udp.v -v $(SC_VERILOG_DIR)/sg13g2_stdcell.v > $@

$(topctl_unit_runs:%=$(TOPCTL_BUILD)/%.pass): $(TOPCTL_BUILD)/%.pass: $(TOPCTL_BUILD)/cells.f $(TOPCTL_DIR)/topctl.mk $(wildcard $(TOPCTL_DIR)/*.f $(TOPCTL_DIR)/*_tb.sv) $(spol_SOURCES)
	mkdir -p $(@D)
	$(call sim_run,$(TOPCTL_BUILD)/cells.f -f $(TOPCTL_DIR)/$(call topctl_bench,$*).f,$(call topctl_bench,$*)_tb,$(TOPCTL_SEED),$(call topctl_parameters,$*)) > $(@:.pass=.log) 2>&1
	grep -q '$(call topctl_bench,$*)_tb: PASS' $(@:.pass=.log)
	touch $@
