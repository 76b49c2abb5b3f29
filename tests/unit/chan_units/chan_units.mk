# unit benches of the partition: make chan-units
CHAN_UNITS_DIR = tests/unit/chan_units
CHAN_UNITS_BUILD = $(BUILD)/unit/chan
CHAN_UNITS_SEED ?= 1
SC_VERILOG_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

chan_units_models = $(SC_VERILOG_DIR)/sg13g2_udp.v $(SC_VERILOG_DIR)/sg13g2_stdcell.v \
  $(foreach m,$(chan_MACROS),$(SRAM_DIR)/verilog/$(m).v) \
  $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

chan_units_runs = requant pfb_64 pfb_256 smoke_64 smoke_128 smoke_256

.PHONY: chan-units
.PRECIOUS: $(CHAN_UNITS_BUILD)/pfb_%/stimulus.hex $(CHAN_UNITS_BUILD)/smoke_%/stream.hex
chan-units: $(foreach run,$(chan_units_runs),$(CHAN_UNITS_BUILD)/$(run).pass)

$(CHAN_UNITS_BUILD)/models.f: $(MAKEFILE_LIST)
	mkdir -p $(@D)
	printf '%s\n' +define+FUNCTIONAL $(addprefix -v ,$(chan_units_models)) > $@

# packages ahead of the modules that import them
$(CHAN_UNITS_BUILD)/smoke.f: $(MAKEFILE_LIST) $(chan_SOURCES)
	mkdir -p $(@D)
	printf '%s\n' $(filter %_pkg.sv,$(chan_SOURCES)) $(filter-out %_pkg.sv,$(chan_SOURCES)) $(CHAN_UNITS_DIR)/chan_smoke_tb.sv > $@

$(CHAN_UNITS_BUILD)/requant/stimulus.hex: $(CHAN_UNITS_DIR)/gen_vectors.py model/requant.py
	$(PYTHON) $< requant --out $(@D) --n 64 --frames 40 --seed $(CHAN_UNITS_SEED)

$(CHAN_UNITS_BUILD)/pfb_%/stimulus.hex: $(CHAN_UNITS_DIR)/gen_vectors.py model/pfb.py
	$(PYTHON) $< pfb --out $(@D) --n $* --frames 12 --seed $(CHAN_UNITS_SEED)

$(CHAN_UNITS_BUILD)/smoke_%/stream.hex: $(CHAN_UNITS_DIR)/gen_vectors.py model/chan_model.py model/pfb.py model/fft.py model/requant.py
	$(PYTHON) $< chan --out $(@D) --n $* --frames 20 --shift 3 --seed $(CHAN_UNITS_SEED)

$(CHAN_UNITS_BUILD)/requant.pass: $(CHAN_UNITS_BUILD)/requant/stimulus.hex $(CHAN_UNITS_DIR)/requant.f $(CHAN_UNITS_DIR)/requant_tb.sv rtl/chan/requant.sv
	$(call sim_run,$(CHAN_UNITS_DIR)/requant.f,requant_tb,$(CHAN_UNITS_SEED)) +vectors=$(<D) > $(@:.pass=.log) 2>&1
	grep -q '^PASS' $(@:.pass=.log)
	touch $@

$(CHAN_UNITS_BUILD)/pfb_%.pass: $(CHAN_UNITS_BUILD)/pfb_%/stimulus.hex $(CHAN_UNITS_BUILD)/models.f $(CHAN_UNITS_DIR)/pfb.f $(CHAN_UNITS_DIR)/pfb_tb.sv $(chan_SOURCES)
	$(call sim_run,$(CHAN_UNITS_BUILD)/models.f -f $(CHAN_UNITS_DIR)/pfb.f,pfb_tb,$(CHAN_UNITS_SEED)) +vectors=$(<D) > $(@:.pass=.log) 2>&1
	grep -q '^PASS' $(@:.pass=.log)
	touch $@

$(CHAN_UNITS_BUILD)/smoke_%.pass: $(CHAN_UNITS_BUILD)/smoke_%/stream.hex $(CHAN_UNITS_BUILD)/models.f $(CHAN_UNITS_BUILD)/smoke.f $(CHAN_UNITS_DIR)/chan_smoke_tb.sv
	$(call sim_run,$(CHAN_UNITS_BUILD)/models.f -f $(CHAN_UNITS_BUILD)/smoke.f,chan_smoke_tb,$(CHAN_UNITS_SEED),N=$*) +vectors=$(<D) > $(@:.pass=.log) 2>&1
	grep -q '^PASS' $(@:.pass=.log)
	touch $@
