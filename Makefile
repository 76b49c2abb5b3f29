include tools/tools.mk
include flow/platform.mk
include flow/settings.mk
include rtl/sources.mk

BUILD ?= build
PYTHON ?= python3
MODE ?= flow
LEVELS = chan spol

# The project's checks of the top judge SHIP_TOP. Release 1.3's metal-only change,
# spol_eco, built from the patches in eco/, runs at commit 80fbace and is no longer built.
SHIP_TOP ?= spol

# The checks of the top list its sources as $$(SHIP_SOURCES) in their prerequisites,
# expanded a second time.
.SECONDEXPANSION:

level_of = $(or $($(1)_LEVEL),$(1))
base_of = $(or $($(1)_BASE),$(1))
SHIP_LEVEL = $(call level_of,$(SHIP_TOP))
SHIP_SOURCES = $($(SHIP_TOP)_SOURCES)
ship_file = $(if $($(SHIP_TOP)_SOURCE_ROOT),$($(SHIP_TOP)_SOURCE_ROOT)/$(1),$(1))

# the designs that are built, handed off and signed off, partition first
DESIGNS = $(LEVELS) $(filter-out $(LEVELS),$(SHIP_TOP))

chan_SDC ?= constraints/chan.sdc
spol_SDC ?= constraints/spol.sdc

STAMP = $(PYTHON) flow/stamp.py

.PHONY: all synth floorplan place route views pictures clean FORCE
.DELETE_ON_ERROR:

all: chan spol

synth: $(foreach level,$(LEVELS),$(BUILD)/$(level)/1_synth.v)
floorplan: $(foreach level,$(LEVELS),$(BUILD)/$(level)/2_floorplan.odb)
place: $(foreach level,$(LEVELS),$(BUILD)/$(level)/5_place.odb)
route: $(foreach level,$(LEVELS),$(BUILD)/$(level)/6_final.odb)
views: $(foreach level,$(LEVELS),$(BUILD)/$(level)/$(level).lef)
pictures: $(foreach level,$(LEVELS),$(BUILD)/$(level)/5_place.png $(BUILD)/$(level)/6_final.png)

.PHONY: chan spol
chan: $(BUILD)/chan/6_final.gds $(BUILD)/chan/5_place.png $(BUILD)/chan/6_final.png $(BUILD)/chan/chan.lef
spol: $(BUILD)/spol/6_final.gds $(BUILD)/spol/5_place.png $(BUILD)/spol/6_final.png

# the hardened partition as the top sees it
block_lefs_spol = $(BUILD)/chan/chan.lef
block_libs_spol_slow = $(BUILD)/chan/chan_slow.lib
block_libs_spol_typ = $(BUILD)/chan/chan_typ.lib
block_libs_spol_fast = $(BUILD)/chan/chan_fast.lib
block_gds_spol = $(BUILD)/chan/6_final.gds

lefs = $(TECH_LEF) $(SC_LEF) $(call macro_lefs,$(1)) $(block_lefs_$(1))
libs = $(SC_LIB_$(2)) $(call macro_libs_$(2),$(1)) $(block_libs_$(1)_$(2))

flow_env = PNR_SETUP=$(PNR_SETUP) HOLD_TOOL_ARGS="$(HOLD_TOOL_ARGS)" LEVEL=$(1) RESULTS_DIR=$(BUILD)/$(1) MODE=$(MODE) THREADS=$(THREADS) \
  SDC_FILE=$($(1)_SDC) TECH_LEF=$(TECH_LEF) LEF_FILES="$(call lefs,$(1))" \
  LIB_FILES="$(call libs,$(1),slow)" SETRC_TCL=$(SETRC_TCL) \
  MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$($(1)_MAX_ROUTING_LAYER) \
  MACRO_HALO=$(MACRO_HALO) SCAN_CHAINS=$($(1)_SCAN_CHAINS) SCAN_MAX_CHAIN=$(SCAN_MAX_CHAIN) \
  PLACE_DENSITY=$(PLACE_DENSITY) PLACE_SEED=$(PLACE_SEED) PORT_BUFFER=$(PORT_BUFFER) \
  SETUP_SLACK_MARGIN=$($(1)_SETUP_SLACK_MARGIN) \
  SLEW_MARGIN=$(SLEW_MARGIN) CAP_MARGIN=$(CAP_MARGIN)

route_env = $(call flow_env,$(1)) FAST_LIB_FILES="$(call libs,$(1),fast)" RCX_RULES=$(RCX_RULES) \
  CTS_BUFFERS="$($(1)_CTS_BUFFERS)" CTS_LEAF_BUFFER=$($(1)_CTS_LEAF_BUFFER) CTS_ROOT_BUFFER=$(CTS_ROOT_BUFFER) CTS_TOOL_ARGS="$($(1)_CTS_TOOL_ARGS)" \
  SRAM_CLOCK_BUFFER=$(SRAM_CLOCK_BUFFER) SRAM_PAD_STEP=$(SRAM_PAD_STEP) \
  SRAM_LEAD_FLOOR_SLOW=$(SRAM_LEAD_FLOOR_slow) SRAM_LEAD_FLOOR_FAST=$(SRAM_LEAD_FLOOR_fast) \
  SRAM_LEAD_MARGIN_SLOW=$(SRAM_LEAD_MARGIN_slow) SRAM_LEAD_MARGIN_FAST=$(SRAM_LEAD_MARGIN_fast) \
  SRAM_GATE_OFFSET=$(SRAM_GATE_OFFSET) SRAM_GATE_BUFFER=$(SRAM_GATE_BUFFER) SRAM_PAD_TRIMS="$(SRAM_PAD_TRIMS)" \
  CLOCK_TRUNK_BUFFER=$(CLOCK_TRUNK_BUFFER) CLOCK_TRUNK_SPAN=$(CLOCK_TRUNK_SPAN) CLOCK_LATENCY_AIM=$($(1)_CLOCK_LATENCY_AIM) \
  CTS_HOLD_MARGIN=$($(1)_CTS_HOLD_MARGIN) GRT_HOLD_MARGIN=$($(1)_GRT_HOLD_MARGIN) \
  ECO_HOLD_MARGIN=$($(1)_ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) CLOCK_FANOUT=$(CLOCK_FANOUT) \
  ECO_SRAM_PIN_SLEW=$(ECO_SRAM_PIN_SLEW) ECO_SRAM_PIN_BUFFER=$(ECO_SRAM_PIN_BUFFER) \
  GRT_ADJUST_METAL2=$(GRT_ADJUST_METAL2) GRT_ADJUST_METAL3=$($(1)_GRT_ADJUST_METAL3) \
  GRT_ADJUST_UPPER=$(GRT_ADJUST_UPPER) ANTENNA_CELL=$(ANTENNA_CELL) ANTENNA_MARGIN=$(ANTENNA_MARGIN) \
  FILL_CELLS="$(FILL_CELLS)" DRT_END_ITER=$(DRT_END_ITER) DRT_SEED=$(DRT_SEED)

reset_env = RESET_SYNCS="$(RESET_SYNCS)" RESET_LEAF_FANOUT=$(RESET_LEAF_FANOUT) RESET_TRUNK_FANOUT=$(RESET_TRUNK_FANOUT) \
  RESET_LEAF_BUFFER=$(RESET_LEAF_BUFFER) RESET_BUFFER=$(RESET_BUFFER) RESET_TRUNK_BUFFER=$(RESET_TRUNK_BUFFER) \
  RESET_ROOT_BUFFER=$(RESET_ROOT_BUFFER)

spare_env = SPARE_KINDS="$($(1)_SPARE_KINDS)" SPARE_PITCH=$($(1)_SPARE_PITCH) SPARE_CONTROL="$($(1)_SPARE_CONTROL)" \
  SPARE_CONTROL_PITCH=$($(1)_SPARE_CONTROL_PITCH) SPARE_CLUSTER_ROWS=$(SPARE_CLUSTER_ROWS) \
  SPARE_TIE_LOW=$(SPARE_TIE_LOW) SPARE_TIE_HIGH=$(SPARE_TIE_HIGH) SPARE_HIGH_PINS="$(SPARE_HIGH_PINS)" \
  SPARE_TIE_FANOUT=$(SPARE_TIE_FANOUT)

plan_settings = CORE_UTILIZATION=$(CORE_UTILIZATION) SCAN_FLOP_AREA=$(SCAN_FLOP_AREA) \
  LAYOUT_GROWTH=$($(1)_LAYOUT_GROWTH) DIE_ASPECT=$(DIE_ASPECT) \
  DIE_WIDTH=$($(1)_DIE_WIDTH) DIE_HEIGHT=$($(1)_DIE_HEIGHT) \
  ARRAY_CHANNEL=$(ARRAY_CHANNEL) CHAN_PAIR_CHANNEL=$(CHAN_PAIR_CHANNEL) \
  ACCUM_PAIR_CHANNEL=$(ACCUM_PAIR_CHANNEL) MACRO_HALO=$(MACRO_HALO)

# Every stage has a signature of its inputs' content, rewritten only when
# that changes, so that a fresh checkout does not rebuild what is unchanged.
define level_rules
$(BUILD)/$(1)/1_synth.sig: FORCE $(block_libs_$(1)_slow) $(block_lefs_$(1))
	@$(STAMP) $$@ $(SYNTH_SCRIPT) tools/tools.mk $($(1)_SOURCES) $($(1)_SDC) \
	  $(call libs,$(1),slow) $(call lefs,$(1)) -- "$(SYNTH_DONT_USE)" "$($(1)_BLACKBOXES)" "$($(1)_SYNTH_MODE)" "$(FFT_LEN)" "$($(1)_SYNTH_CLOCK_GATING)"

$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/1_synth.sig
	mkdir -p $(BUILD)/$(1)/stages
	SYNTH_TOP=$($(1)_TOP) SYNTH_OUT=$(BUILD)/$(1) THREADS=$(THREADS) MODE=$($(1)_SYNTH_MODE) \
	  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_LIBS="$(call libs,$(1),slow)" \
	  SYNTH_LEFS="$(call lefs,$(1))" SYNTH_BLACKBOXES="$($(1)_BLACKBOXES)" \
	  SYNTH_SOURCES="$($(1)_SOURCES)" SYNTH_SDC=$($(1)_SDC) SDC_DIR=$(SDC_DIR) SYNTH_FFT_LEN="$(FFT_LEN)" \
	  SYNTH_CLOCK_GATING="$($(1)_SYNTH_CLOCK_GATING)" \
	  nice $(SYNTH_RUN) > $(BUILD)/$(1)/1_synth.log 2>&1
	$(PYTHON) flow/cell_count.py $(BUILD)/$(1)/1_synth_cells.rpt > $(BUILD)/$(1)/1_synth_count.rpt

$(BUILD)/$(1)/2_floorplan.sig: FORCE $(BUILD)/$(1)/1_synth.sig
	@$(STAMP) $$@ $(BUILD)/$(1)/1_synth.sig flow/plan_$(1).py flow/plan_common.py flow/floorplan.tcl flow/pdn_$(1).tcl \
	  flow/load.tcl flow/check_macros.tcl $(PNR_SETUP) $(TECH_LEF) -- "$(call plan_settings,$(1))" "$(call flow_env,$(1))"

$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/2_floorplan.sig $(BUILD)/$(1)/1_synth.v $(block_lefs_$(1))
	$(call plan_settings,$(1)) $(PYTHON) flow/plan_$(1).py $(BUILD)/$(1) $(call lefs,$(1))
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
	@$(STAMP) $$@ $(BUILD)/$(1)/4_stitch.sig flow/place.tcl flow/reset_tree.tcl flow/spares.tcl flow/load.tcl \
	  flow/report.tcl $($(1)_SDC) -- "$(reset_env)" "$(call spare_env,$(1))"

$(BUILD)/$(1)/5_place.odb: $(BUILD)/$(1)/5_place.sig $(BUILD)/$(1)/4_stitch.odb
	$(call flow_env,$(1)) $(reset_env) $(call spare_env,$(1)) nice $(PNR_RUN) flow/place.tcl > $(BUILD)/$(1)/5_place.log 2>&1

$(BUILD)/$(1)/6_1_cts.sig: FORCE $(BUILD)/$(1)/5_place.sig
	@$(STAMP) $$@ $(BUILD)/$(1)/5_place.sig flow/cts.tcl flow/load.tcl flow/report.tcl \
	  $(call libs,$(1),fast) -- "$(call route_env,$(1))"

$(BUILD)/$(1)/6_1_cts.odb: $(BUILD)/$(1)/6_1_cts.sig $(BUILD)/$(1)/5_place.odb
	$(call route_env,$(1)) nice $(PNR_RUN) flow/cts.tcl > $(BUILD)/$(1)/6_1_cts.log 2>&1

$(BUILD)/$(1)/6_2_grt.sig: FORCE $(BUILD)/$(1)/6_1_cts.sig
	@$(STAMP) $$@ $(BUILD)/$(1)/6_1_cts.sig flow/groute.tcl flow/block_antennas.tcl

$(BUILD)/$(1)/6_2_grt.odb: $(BUILD)/$(1)/6_2_grt.sig $(BUILD)/$(1)/6_1_cts.odb
	$(call route_env,$(1)) nice $(PNR_RUN) flow/groute.tcl > $(BUILD)/$(1)/6_2_grt.log 2>&1

$(BUILD)/$(1)/6_3_route.sig: FORCE $(BUILD)/$(1)/6_2_grt.sig
	@$(STAMP) $$@ $(BUILD)/$(1)/6_2_grt.sig flow/droute.tcl

$(BUILD)/$(1)/6_3_route.odb: $(BUILD)/$(1)/6_3_route.sig $(BUILD)/$(1)/6_2_grt.odb
	$(call route_env,$(1)) nice $(PNR_RUN) flow/droute.tcl > $(BUILD)/$(1)/6_3_route.log 2>&1

$(BUILD)/$(1)/6_4_eco.sig: FORCE $(BUILD)/$(1)/6_3_route.sig
	@$(STAMP) $$@ $(BUILD)/$(1)/6_3_route.sig flow/eco.tcl flow/report.tcl flow/rc_corners.tcl

$(BUILD)/$(1)/6_4_eco.odb: $(BUILD)/$(1)/6_4_eco.sig $(BUILD)/$(1)/6_3_route.odb
	$(call route_env,$(1)) ECO_PASS=first nice $(PNR_RUN) flow/eco.tcl > $(BUILD)/$(1)/6_4_eco.log 2>&1
	$(call route_env,$(1)) ECO_PASS=again nice $(PNR_RUN) flow/eco.tcl > $(BUILD)/$(1)/6_4_eco_again.log 2>&1
	$(call route_env,$(1)) LIB_FILES="$(call libs,$(1),fast)" FAST_LIB_FILES= ECO_PASS=hold \
	  nice $(PNR_RUN) flow/eco.tcl > $(BUILD)/$(1)/6_4_eco_hold.log 2>&1

$(BUILD)/$(1)/6_final.sig: FORCE $(BUILD)/$(1)/6_4_eco.sig
	@$(STAMP) $$@ $(BUILD)/$(1)/6_4_eco.sig flow/final.tcl flow/rc_corners.tcl

$(BUILD)/$(1)/6_final.odb: $(BUILD)/$(1)/6_final.sig $(BUILD)/$(1)/6_4_eco.odb
	$(call route_env,$(1)) nice $(PNR_RUN) flow/final.tcl > $(BUILD)/$(1)/6_final.log 2>&1

$(BUILD)/$(1)/6_final.gds: $(BUILD)/$(1)/6_final.odb flow/gds.py $(block_gds_$(1))
	$(PYTHON) flow/gds.py --def $(BUILD)/$(1)/6_final.def --map $(STREAM_MAP) --lef $(call lefs,$(1)) \
	  --gds $(SC_GDS) $(call macro_gds,$(1)) $(block_gds_$(1)) --top $($(1)_TOP) --out $$@ \
	  > $(BUILD)/$(1)/6_final_gds.log 2>&1

$(BUILD)/$(1)/%.png: $(BUILD)/$(1)/%.odb flow/picture.tcl
	LEF_FILES="$(call lefs,$(1))" DEF_FILE=$(BUILD)/$(1)/$$*.def IMAGE=$$@ \
	  $(PICTURE_RUN) flow/picture.tcl > $(BUILD)/$(1)/$$*_picture.log 2>&1
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# The kit's SRAM views lack is_macro_cell, so the router's timer takes their clock
# pins for registers, and the mean clock arrival that the port budgets count from
# takes them in, where sign-off leaves macros out. On the top that put the mean
# 3.7 ps early and chose another reference register. The project's own timing
# sessions read copies with the attribute set.
MACRO_LIB_DIR = $(BUILD)/macro_libs
marked_libs = $(foreach lib,$(1),$(if $(filter $(SRAM_DIR)/lib/%,$(lib)),$(MACRO_LIB_DIR)/$(notdir $(lib)),$(lib)))
timing_libs = $(call marked_libs,$(call libs,$(1),$(2)))

$(MACRO_LIB_DIR)/%.lib: $(SRAM_DIR)/lib/%.lib flow/macro_liberty.py
	@mkdir -p $(MACRO_LIB_DIR)
	$(PYTHON) flow/macro_liberty.py $< $@

# Each level's abstract and timing views, one corner a session so that each keeps
# its own delays. A view whose content is unchanged keeps its file time, so that
# the top, which reads the partition's views, is not laid out again for nothing.
VIEW_CORNERS = slow typ fast
view_files = $(BUILD)/$(1)/$(call level_of,$(1)).lef \
  $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(1)/$(call level_of,$(1))_$(corner).lib)

# folder, level
define view_rules
$(BUILD)/$(1)/views.sig: FORCE $(BUILD)/$(1)/6_final.sig
	@$(STAMP) $$@ $(BUILD)/$(1)/6_final.sig flow/views.tcl flow/load.tcl flow/abstract.py \
	  flow/views_parasitics.tcl flow/macro_liberty.py $($(2)_SDC)

$(BUILD)/$(1)/views.spef: $(BUILD)/$(1)/views.sig $(BUILD)/$(1)/6_final.odb flow/rc_corners.tcl
	LEF_FILES="$(call lefs,$(2))" TECH_LEF=$(TECH_LEF) RCX_RULES=$(RCX_RULES) RESULTS_DIR=$(BUILD)/$(1) \
	  nice $(EXTRACT_RUN) flow/views_parasitics.tcl > $(BUILD)/$(1)/views_parasitics.log 2>&1

$(BUILD)/$(1)/views.done: $(BUILD)/$(1)/views.sig $(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/views.spef \
  $(foreach corner,$(VIEW_CORNERS),$(call marked_libs,$(call libs,$(2),$(corner))))
	@for file in $(call view_files,$(1)); do if [ -f $$$$file ]; then cp -p $$$$file $$$$file.kept; fi; done
	$(foreach corner,$(VIEW_CORNERS),$(call flow_env,$(2)) RESULTS_DIR=$(BUILD)/$(1) \
	  LIB_FILES="$(call timing_libs,$(2),$(corner))" VIEW_CORNER=$(corner) \
	  nice $(PNR_RUN) flow/views.tcl > $(BUILD)/$(1)/views_$(corner).log 2>&1 &&) true
	$(PYTHON) flow/abstract.py $(BUILD)/$(1)/$(2)_blocked.lef $(BUILD)/$(1)/$(2)_shapes.lef \
	  $(BUILD)/$(1)/$(2).lef $($(2)_MAX_ROUTING_LAYER)
	@for file in $(call view_files,$(1)); do \
	  if [ -f $$$$file.kept ] && cmp -s $$$$file $$$$file.kept; then mv $$$$file.kept $$$$file; else rm -f $$$$file.kept; fi; \
	done
	touch $$@

$(call view_files,$(1)): $(BUILD)/$(1)/views.done
endef

$(foreach design,$(LEVELS),$(eval $(call view_rules,$(design),$(call level_of,$(design)))))

# hand-off views: each level's GDS, abstract, netlist, constraints, and its timing
# view, parasitics and port reference arrivals for each corner, each under its level's name.
HANDOFF = $(BUILD)/handoff
handoff_folder = $(HANDOFF)/$(if $(filter $(1),chan $(SHIP_TOP)),$(call level_of,$(1)),$(1)_base)

# folder, level, hand-off folder
handoff_copy = mkdir -p $(3) && \
  cp $(BUILD)/$(1)/6_final.gds $(3)/$(2).gds && \
  cp $(BUILD)/$(1)/6_final.v $(3)/$(2).v && \
  cp $(BUILD)/$(1)/$(2).lef $(3)/ && \
  $(foreach corner,$(VIEW_CORNERS),cp $(BUILD)/$(1)/views_$(corner).spef $(3)/$(2)_$(corner).spef && \
    cp $(BUILD)/$(1)/$(2)_$(corner).lib $(BUILD)/$(1)/$(2)_$(corner).reference.rpt $(3)/ &&) \
  cp $($(2)_SDC) $(3)/$(2).sdc

.PHONY: handoff
handoff: $(DESIGNS) $(foreach design,$(DESIGNS),$(call view_files,$(design)))
	rm -rf $(HANDOFF)
	$(foreach design,$(DESIGNS),$(call handoff_copy,$(design),$(call level_of,$(design)),$(call handoff_folder,$(design))) &&) true
	cd $(HANDOFF) && find . -type f ! -name MANIFEST | sort | xargs sha256sum > MANIFEST
	@cat $(HANDOFF)/MANIFEST

# The views against the routed layout and against sign-off's timing facts. Each
# level's Liberty view is timed alone under its SDC in every mode and corner, and
# its port slacks must agree with sign-off's within the tolerance that
# doc/handoff.rst derives.
VIEWCHECK_DIR = $(BUILD)/viewcheck
VIEW_MODES = func shift
VIEW_LATENCY_SHARE = 0.03
VIEW_FLOOR = 0.01
VIEW_DRIVE_SHARE = 0.5
viewcheck_designs = $(or $(LEVEL),chan $(SHIP_TOP))
corner_name_slow = $(SLOW_CORNER)
corner_name_typ = $(TYP_CORNER)
corner_name_fast = $(FAST_CORNER)

# design, corner, mode, Liberty view, output name; the design's folder and sign-off run have its name
view_timing = VIEW_LIBS="$(SC_LIB_$(2)) $(4)" VIEW_NETLIST=$(VIEWCHECK_DIR)/$(1)_$(2).v \
  VIEW_TOP=$(call level_of,$(1))_view VIEW_SDC=$($(call level_of,$(1))_SDC) SIGNOFF_MODE=$(3) \
  VIEW_REFERENCE=$(BUILD)/$(1)/$(call level_of,$(1))_$(2).reference.rpt \
  VIEW_OUT=$(VIEWCHECK_DIR)/$(5).tsv nice $(PNR_RUN) scripts/views_timing.tcl > $(VIEWCHECK_DIR)/$(5).log 2>&1 || \
  { echo "$(1) $(3) $(2): FAIL the timing session stopped, see $(VIEWCHECK_DIR)/$(5).log"; false; } && \
  $(PYTHON) scripts/check_views_timing.py compare --view $(VIEWCHECK_DIR)/$(5).tsv \
  --signoff $(BUILD)/signoff/$(1)/timing/$(3)/$(corner_name_$(2))/sta.tsv \
  --reference $(BUILD)/$(1)/$(call level_of,$(1))_$(2).reference.rpt \
  --ends $(BUILD)/$(1)/$(call level_of,$(1))_$(2).ends.rpt --latency-share $(VIEW_LATENCY_SHARE) \
  --floor $(VIEW_FLOOR) --drive-share $(VIEW_DRIVE_SHARE) --label "$(1) $(3) $(2)"

view_shell = $(PYTHON) scripts/check_views_timing.py shell $(BUILD)/$(1)/$(call level_of,$(1))_$(2).lib \
  $(VIEWCHECK_DIR)/$(1)_$(2).v

.PHONY: check-views check-views-bad

check-views: $(foreach design,$(viewcheck_designs),$(call view_files,$(design)))
	@mkdir -p $(VIEWCHECK_DIR)
	@status=0; $(foreach design,$(viewcheck_designs), \
	  $(PYTHON) scripts/check_lef_pins.py --lef $(BUILD)/$(design)/$(call level_of,$(design)).lef \
	    --def $(BUILD)/$(design)/6_final.def --label $(design) || status=1; \
	  $(foreach corner,$(VIEW_CORNERS),$(call view_shell,$(design),$(corner)) || status=1; \
	    $(foreach mode,$(VIEW_MODES),$(call view_timing,$(design),$(corner),$(mode), \
	      $(BUILD)/$(design)/$(call level_of,$(design))_$(corner).lib,$(design)_$(mode)_$(corner)) || status=1;))) \
	exit $$status

# Each check must pass the real view and fail a wrong one: the shipped top's LEF with
# one pin moved half a pitch along its edge, and its slow Liberty with one input's
# setup arc 0.5 ns longer.
BAD_VIEW_PIN = adc0_data[0]
bad_view_dir = $(BUILD)/$(SHIP_TOP)

check-views-bad: $(call view_files,$(SHIP_TOP))
	@mkdir -p $(VIEWCHECK_DIR)/bad
	@$(PYTHON) tests/checks/wrong_views.py lef $(bad_view_dir)/$(SHIP_LEVEL).lef $(VIEWCHECK_DIR)/bad/$(SHIP_LEVEL).lef \
	  --pin "$(BAD_VIEW_PIN)" --shift 1.68
	@$(PYTHON) tests/checks/wrong_views.py liberty $(bad_view_dir)/$(SHIP_LEVEL)_slow.lib \
	  $(VIEWCHECK_DIR)/bad/$(SHIP_LEVEL)_slow.lib --pin "$(BAD_VIEW_PIN)" --arc setup_rising --add 0.5
	@status=0; \
	if ! $(PYTHON) scripts/check_lef_pins.py --lef $(bad_view_dir)/$(SHIP_LEVEL).lef --def $(bad_view_dir)/6_final.def \
	  --label "$(SHIP_TOP)" > $(VIEWCHECK_DIR)/bad/lef_real.txt; then \
	  echo "check-views-bad: not shown, the real LEF fails its check"; status=1; \
	elif $(PYTHON) scripts/check_lef_pins.py --lef $(VIEWCHECK_DIR)/bad/$(SHIP_LEVEL).lef --def $(bad_view_dir)/6_final.def \
	  --label "$(SHIP_TOP) moved pin" > $(VIEWCHECK_DIR)/bad/lef.txt; then \
	  echo "check-views-bad: the LEF with $(BAD_VIEW_PIN) moved passed, which it must not"; status=1; \
	elif grep -qF "MISS $(BAD_VIEW_PIN) " $(VIEWCHECK_DIR)/bad/lef.txt; then \
	  grep -F "MISS $(BAD_VIEW_PIN) " $(VIEWCHECK_DIR)/bad/lef.txt; \
	else \
	  echo "check-views-bad: the LEF check failed without naming $(BAD_VIEW_PIN), see $(VIEWCHECK_DIR)/bad/lef.txt"; status=1; \
	fi; \
	$(call view_shell,$(SHIP_TOP),slow) || status=1; \
	if ! { $(call view_timing,$(SHIP_TOP),slow,func,$(bad_view_dir)/$(SHIP_LEVEL)_slow.lib,bad/$(SHIP_TOP)_func_slow_real) \
	  > $(VIEWCHECK_DIR)/bad/lib_real.txt; }; then \
	  echo "check-views-bad: not shown, the real slow Liberty fails its check"; status=1; \
	elif $(call view_timing,$(SHIP_TOP),slow,func,$(VIEWCHECK_DIR)/bad/$(SHIP_LEVEL)_slow.lib,bad/$(SHIP_TOP)_func_slow) \
	  > $(VIEWCHECK_DIR)/bad/lib.txt; then \
	  echo "check-views-bad: the Liberty with a longer arc at $(BAD_VIEW_PIN) passed, which it must not"; status=1; \
	elif grep -qF "MISS $(BAD_VIEW_PIN) max" $(VIEWCHECK_DIR)/bad/lib.txt; then \
	  grep -F "MISS $(BAD_VIEW_PIN) max" $(VIEWCHECK_DIR)/bad/lib.txt; \
	else \
	  echo "check-views-bad: the timing check failed without naming $(BAD_VIEW_PIN), see $(VIEWCHECK_DIR)/bad/lib.txt"; status=1; \
	fi; \
	exit $$status

# every level from its sources to GDS, the sign-off command on each, partition first, and
# the project's own checks; a failing step does not stop the later ones
SIGNOFF ?= signoff
SIGNOFF_THREADS ?= 8
# --record renews runs/signoff.csv from this run's figures
SIGNOFF_FLAGS ?=
SIGNOFF_STEPS = $(foreach design,$(DESIGNS),signoff-$(design)) check-views equiv check-floorplan flat-timing \
  sram-clock-lead bus-layers spares chan-bench legs legs-netlist four-state scan-shift reset-tests

.PHONY: signoff $(foreach design,$(DESIGNS),signoff-$(design))
signoff: handoff
	@failed=; for step in $(SIGNOFF_STEPS); do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every step ran; the verdicts are in $(BUILD)/signoff/*/report.json"

$(foreach design,$(DESIGNS),signoff-$(design)):
	$(SIGNOFF) run signoff/$(@:signoff-%=%).toml -j $(SIGNOFF_THREADS) -D build=$(BUILD) \
	  --out $(BUILD)/signoff/$(@:signoff-%=%) $(SIGNOFF_FLAGS)

clean:
	rm -rf $(foreach design,$(DESIGNS),$(BUILD)/$(design)) $(HANDOFF)

FORCE:

include ci.mk

# testbenches and the project's own checks
include tools/sim.mk
include tests/unit/fft/fft.mk
include tests/unit/chan_units/chan_units.mk
include tests/unit/ring/ring.mk
include tests/unit/topdp/topdp.mk
include tests/unit/topctl/topctl.mk
include tests/checks.mk
include tests/reset/reset.mk
include scripts/tables.mk

.PHONY: cases
cases:
	$(PYTHON) model/gen_cases.py
	$(PYTHON) model/gen_chan_cases.py
include tools/equiv/equiv.mk
include scripts/checks.mk

# small pictures of the routed levels for the documents, committed with this rule as their generator
.PHONY: doc-pictures
doc-pictures: $(foreach level,$(LEVELS),$(BUILD)/$(level)/6_final.odb)
	mkdir -p doc/images
	$(foreach level,$(LEVELS),LEF_FILES="$(call lefs,$(level))" DEF_FILE=$(BUILD)/$(level)/6_final.def \
	  IMAGE=doc/images/$(level)_route.png IMAGE_WIDTH=640 $(PICTURE_RUN) flow/picture.tcl \
	  > $(BUILD)/$(level)/doc_picture.log 2>&1 &&) true
include scripts/flat.mk
include scripts/hold.mk
include scripts/reset_tree.mk
include scripts/antenna.mk
include scripts/spares.mk
