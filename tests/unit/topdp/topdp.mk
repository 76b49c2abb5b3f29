# unit benches of the correlators, accumulators and solve: make unit-topdp
TOPDP_DIR = tests/unit/topdp
TOPDP_BUILD = $(BUILD)/unit/topdp
TOPDP_SEED ?= 1
TOPDP_SIZES = 64 256
SC_VERILOG_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

topdp_cells = +define+FUNCTIONAL $(SC_VERILOG_DIR)/sg13g2_udp.v $(SC_VERILOG_DIR)/sg13g2_stdcell.v
topdp_wrapper = rtl/common/spol_pkg.sv rtl/common/clock_gate.sv rtl/common/sram_gate.sv rtl/common/sram_port.sv

topdp_accum_files = $(topdp_cells) \
  $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(SRAM_DIR)/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $(topdp_wrapper) rtl/common/sram_2p_512x32.sv rtl/spol/xcorr.sv rtl/spol/accum.sv $(TOPDP_DIR)/accum_tb.sv

topdp_calib_files = $(topdp_cells) \
  $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SRAM_DIR)/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(topdp_wrapper) rtl/common/sram_1p_512x64.sv $(sort $(wildcard rtl/spol/calib_*.sv)) rtl/spol/calib.sv \
  $(TOPDP_DIR)/calib_tb.sv

topdp_recip_files = rtl/spol/calib_recip.sv $(TOPDP_DIR)/recip_tb.sv

topdp_runs = recip $(foreach n,$(TOPDP_SIZES),accum_$(n) calib_$(n))

.PHONY: unit-topdp unit-topdp-selftest
.PRECIOUS: $(TOPDP_BUILD)/vectors_%/done $(TOPDP_BUILD)/%.f
unit-topdp: $(topdp_runs:%=$(TOPDP_BUILD)/%.pass) $(TOPDP_BUILD)/accuracy.pass

$(TOPDP_BUILD)/%.f: $(TOPDP_DIR)/topdp.mk
	mkdir -p $(@D)
	printf '%s\n' $(topdp_$*_files) > $@

$(TOPDP_BUILD)/vectors_%/done: $(TOPDP_DIR)/gen_vectors.py model/calib.py model/correlate.py
	$(PYTHON) $(TOPDP_DIR)/gen_vectors.py --out $(@D) --n $* --seed $(TOPDP_SEED)
	touch $@

# every bench ends on a line 'N passed, M failed', and only 0 failed is a pass
$(TOPDP_BUILD)/recip.pass: $(TOPDP_BUILD)/recip.f $(topdp_recip_files)
	$(call unit_sim,$<,recip_tb,$(TOPDP_SEED)) > $(@:.pass=.log) 2>&1
	grep -q ' 0 failed' $(@:.pass=.log)
	touch $@

$(TOPDP_BUILD)/accum_%.pass: $(TOPDP_BUILD)/accum.f $(TOPDP_BUILD)/vectors_%/done rtl/spol/xcorr.sv rtl/spol/accum.sv $(TOPDP_DIR)/accum_tb.sv
	$(call unit_sim,$<,accum_tb,$(TOPDP_SEED),N=$*,+vectors=$(TOPDP_BUILD)/vectors_$*) > $(@:.pass=.log) 2>&1
	grep -q ' 0 failed' $(@:.pass=.log)
	touch $@

$(TOPDP_BUILD)/calib_%.pass: $(TOPDP_BUILD)/calib.f $(TOPDP_BUILD)/vectors_%/done $(wildcard rtl/spol/calib*.sv) $(TOPDP_DIR)/calib_tb.sv
	$(call unit_sim,$<,calib_tb,$(TOPDP_SEED),N=$*,+vectors=$(TOPDP_BUILD)/vectors_$*) > $(@:.pass=.log) 2>&1
	grep -q ' 0 failed' $(@:.pass=.log)
	touch $@

$(TOPDP_BUILD)/accuracy.pass: $(TOPDP_DIR)/check_accuracy.py model/calib.py
	mkdir -p $(@D)
	$(PYTHON) $< --seed $(TOPDP_SEED) > $(@:.pass=.log) 2>&1
	touch $@

# each bench with one expectation changed must fail, or it could not find a fault
unit-topdp-selftest: $(TOPDP_BUILD)/recip.f $(TOPDP_BUILD)/accum.f $(TOPDP_BUILD)/calib.f $(TOPDP_BUILD)/vectors_64/done
	! $(call unit_sim,$(TOPDP_BUILD)/recip.f,recip_tb,$(TOPDP_SEED),,+corrupt=1) > $(TOPDP_BUILD)/selftest_recip.log 2>&1
	grep -q ' 1 failed' $(TOPDP_BUILD)/selftest_recip.log
	! $(call unit_sim,$(TOPDP_BUILD)/accum.f,accum_tb,$(TOPDP_SEED),N=64,+vectors=$(TOPDP_BUILD)/vectors_64 +corrupt=1) \
	  > $(TOPDP_BUILD)/selftest_accum.log 2>&1
	grep -q ' 1 failed' $(TOPDP_BUILD)/selftest_accum.log
	! $(call unit_sim,$(TOPDP_BUILD)/calib.f,calib_tb,$(TOPDP_SEED),N=64,+vectors=$(TOPDP_BUILD)/vectors_64 +corrupt=1) \
	  > $(TOPDP_BUILD)/selftest_calib.log 2>&1
	grep -q ' 1 failed' $(TOPDP_BUILD)/selftest_calib.log
	! $(PYTHON) $(TOPDP_DIR)/check_accuracy.py --seed $(TOPDP_SEED) --limit 1.0 > $(TOPDP_BUILD)/selftest_accuracy.log 2>&1
