include tools/tools.mk
include flow/platform.mk
include flow/settings.mk
include rtl/sources.mk

BUILD ?= build
PYTHON ?= python3
MODE ?= flow
LEVELS = chan spol

chan_SDC ?= constraints/chan.sdc
spol_SDC ?= constraints/spol.sdc

STAMP = $(PYTHON) flow/stamp.py

.PHONY: all synth floorplan place views pictures clean FORCE
.DELETE_ON_ERROR:

all: place

synth: $(foreach level,$(LEVELS),$(BUILD)/$(level)/1_synth.v)
floorplan: $(foreach level,$(LEVELS),$(BUILD)/$(level)/2_floorplan.odb)
place: $(foreach level,$(LEVELS),$(BUILD)/$(level)/5_place.odb)
views: $(BUILD)/chan/chan.lef
pictures: $(foreach level,$(LEVELS),$(BUILD)/$(level)/5_place.png)

.PHONY: chan spol
chan: $(BUILD)/chan/5_place.odb $(BUILD)/chan/5_place.png $(BUILD)/chan/chan.lef
spol: $(BUILD)/spol/5_place.odb $(BUILD)/spol/5_place.png

# the hardened partition as the top sees it
block_lefs_spol = $(BUILD)/chan/chan.lef
block_libs_spol_slow = $(BUILD)/chan/chan_slow.lib
block_libs_spol_typ = $(BUILD)/chan/chan_typ.lib
block_libs_spol_fast = $(BUILD)/chan/chan_fast.lib

lefs = $(TECH_LEF) $(SC_LEF) $(call macro_lefs,$(1)) $(block_lefs_$(1))
libs = $(SC_LIB_$(2)) $(call macro_libs_$(2),$(1)) $(block_libs_$(1)_$(2))

flow_env = LEVEL=$(1) RESULTS_DIR=$(BUILD)/$(1) MODE=$(MODE) THREADS=$(THREADS) \
  SDC_FILE=$($(1)_SDC) TECH_LEF=$(TECH_LEF) LEF_FILES="$(call lefs,$(1))" \
  LIB_FILES="$(call libs,$(1),slow)" SETRC_TCL=$(SETRC_TCL) \
  MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$($(1)_MAX_ROUTING_LAYER) \
  MACRO_HALO=$(MACRO_HALO) SCAN_CHAINS=$($(1)_SCAN_CHAINS) SCAN_MAX_CHAIN=$(SCAN_MAX_CHAIN) \
  PLACE_DENSITY=$(PLACE_DENSITY) PLACE_SEED=$(PLACE_SEED) \
  SETUP_SLACK_MARGIN=$(SETUP_SLACK_MARGIN) \
  SLEW_MARGIN=$(SLEW_MARGIN) CAP_MARGIN=$(CAP_MARGIN)

plan_settings = CORE_UTILIZATION=$(CORE_UTILIZATION) SCAN_FLOP_AREA=$(SCAN_FLOP_AREA) \
  LAYOUT_GROWTH=$(LAYOUT_GROWTH) DIE_ASPECT=$(DIE_ASPECT) STRIP_WIDTH=$(STRIP_WIDTH) \
  ARRAY_CHANNEL=$(ARRAY_CHANNEL) CHAN_PAIR_CHANNEL=$(CHAN_PAIR_CHANNEL) \
  ACCUM_PAIR_CHANNEL=$(ACCUM_PAIR_CHANNEL) MACRO_HALO=$(MACRO_HALO)

# Every stage has a signature of its inputs' content, rewritten only when
# that changes, so that a fresh checkout does not rebuild what is unchanged.
define level_rules
$(BUILD)/$(1)/1_synth.sig: FORCE $(block_libs_$(1)_slow) $(block_lefs_$(1))
	@$(STAMP) $$@ $(SYNTH_SCRIPT) tools/tools.mk $($(1)_SOURCES) $($(1)_SDC) \
	  $(call libs,$(1),slow) $(call lefs,$(1)) -- "$(SYNTH_DONT_USE)" "$($(1)_BLACKBOXES)" "$(MODE)" "$(FFT_LEN)"

$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/1_synth.sig
	mkdir -p $(BUILD)/$(1)/stages
	SYNTH_TOP=$($(1)_TOP) SYNTH_OUT=$(BUILD)/$(1) THREADS=$(THREADS) MODE=$(MODE) \
	  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_LIBS="$(call libs,$(1),slow)" \
	  SYNTH_LEFS="$(call lefs,$(1))" SYNTH_BLACKBOXES="$($(1)_BLACKBOXES)" \
	  SYNTH_SOURCES="$($(1)_SOURCES)" SYNTH_SDC=$($(1)_SDC) SDC_DIR=$(SDC_DIR) SYNTH_FFT_LEN="$(FFT_LEN)" \
	  nice $(SYNTH_RUN) > $(BUILD)/$(1)/1_synth.log 2>&1
	$(PYTHON) flow/cell_count.py $(BUILD)/$(1)/1_synth_cells.rpt > $(BUILD)/$(1)/1_synth_count.rpt

$(BUILD)/$(1)/2_floorplan.sig: FORCE $(BUILD)/$(1)/1_synth.sig
	@$(STAMP) $$@ $(BUILD)/$(1)/1_synth.sig flow/plan_$(1).py flow/floorplan.tcl flow/pdn_$(1).tcl \
	  flow/load.tcl flow/check_macros.tcl $(TECH_LEF) -- "$(plan_settings)" "$(call flow_env,$(1))"

$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/2_floorplan.sig $(BUILD)/$(1)/1_synth.v $(block_lefs_$(1))
	$(plan_settings) $(PYTHON) flow/plan_$(1).py $(BUILD)/$(1) $(call lefs,$(1))
	$(call flow_env,$(1)) nice $(PNR_RUN) flow/floorplan.tcl > $(BUILD)/$(1)/2_floorplan.log 2>&1

$(BUILD)/$(1)/3_scan.sig: FORCE $(BUILD)/$(1)/2_floorplan.sig
	@$(STAMP) $$@ $(BUILD)/$(1)/2_floorplan.sig flow/scan_swap.tcl flow/load.tcl

$(BUILD)/$(1)/3_scan.odb: $(BUILD)/$(1)/3_scan.sig $(BUILD)/$(1)/2_floorplan.odb
	$(call flow_env,$(1)) nice $(PNR_RUN) flow/scan_swap.tcl > $(BUILD)/$(1)/3_scan.log 2>&1

$(BUILD)/$(1)/4_stitch.sig: FORCE $(BUILD)/$(1)/3_scan.sig
	@$(STAMP) $$@ $(BUILD)/$(1)/3_scan.sig flow/stitch.tcl flow/load.tcl

$(BUILD)/$(1)/4_stitch.odb: $(BUILD)/$(1)/4_stitch.sig $(BUILD)/$(1)/3_scan.odb
	$(call flow_env,$(1)) nice $(PNR_RUN) flow/stitch.tcl > $(BUILD)/$(1)/4_stitch.log 2>&1

$(BUILD)/$(1)/5_place.sig: FORCE $(BUILD)/$(1)/4_stitch.sig
	@$(STAMP) $$@ $(BUILD)/$(1)/4_stitch.sig flow/place.tcl flow/load.tcl flow/report.tcl $($(1)_SDC)

$(BUILD)/$(1)/5_place.odb: $(BUILD)/$(1)/5_place.sig $(BUILD)/$(1)/4_stitch.odb
	$(call flow_env,$(1)) nice $(PNR_RUN) flow/place.tcl > $(BUILD)/$(1)/5_place.log 2>&1

$(BUILD)/$(1)/5_place.png: $(BUILD)/$(1)/5_place.odb flow/picture.tcl
	LEF_FILES="$(call lefs,$(1))" DEF_FILE=$(BUILD)/$(1)/5_place.def IMAGE=$$@ \
	  $(PICTURE_RUN) flow/picture.tcl > $(BUILD)/$(1)/5_place_picture.log 2>&1
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# partition views, one corner a session so that each keeps its own delays
$(BUILD)/chan/views.sig: FORCE $(BUILD)/chan/5_place.sig
	@$(STAMP) $@ $(BUILD)/chan/5_place.sig flow/views.tcl flow/load.tcl flow/abstract.py $(chan_SDC)

$(BUILD)/chan/chan.lef: $(BUILD)/chan/views.sig $(BUILD)/chan/5_place.odb
	$(foreach corner,slow typ fast,$(call flow_env,chan) LIB_FILES="$(call libs,chan,$(corner))" \
	  VIEW_CORNER=$(corner) nice $(PNR_RUN) flow/views.tcl > $(BUILD)/chan/views_$(corner).log 2>&1 &&) true
	$(PYTHON) flow/abstract.py $(BUILD)/chan/chan_blocked.lef $(BUILD)/chan/chan_shapes.lef $@

$(BUILD)/chan/chan_slow.lib $(BUILD)/chan/chan_typ.lib $(BUILD)/chan/chan_fast.lib: $(BUILD)/chan/chan.lef

clean:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level))

FORCE:

include ci.mk
