# the changed top, a level folder with the base's file names
ECO_CHANGE = $(BUILD)/spol_eco
ECO_PATCH = $(ECO_CHANGE)/patch
ECO_BASE = spol
ECO_SPARE_MASTERS = sg13g2_inv_1 sg13g2_buf_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 \
  sg13g2_xor2_1 sg13g2_mux2_1
ECO_INVERTER = sg13g2_inv_1
ECO_BUFFER = sg13g2_buf_1
ECO_TOP_LAYER = Metal4
# registers of the module that the patch touches are proved; the rest is compared by
# simulation here and proved by the equivalence check
ECO_PROOF_SCOPE = u_regs\.
ECO_FORMS = difference direct

eco_lefs = $(SC_LEF) $(call macro_lefs,spol) $(block_lefs_spol)
eco_netlist_options = --liberty $(SC_LIB_slow) --lef $(eco_lefs) --scope '$(ECO_PROOF_SCOPE)'
eco_synth_env = THREADS=$(THREADS) SDC_DIR=$(SDC_DIR) SYNTH_FFT_LEN= SYNTH_CLOCK_GATING=

.PHONY: eco-change
eco-change: $(ECO_CHANGE)/6_final.gds $(ECO_CHANGE)/change.png

# The patched text is built as the base was, operator by operator, so that the proofs
# of the changed layout against it close as the base's do.
ECO_LIKE = $(BUILD)/$(ECO_BASE)/1_synth_choices.txt

$(ECO_CHANGE)/1_synth.sig: FORCE $(ECO_SOURCES_DONE) $(block_libs_spol_slow) $(block_lefs_spol) $(BUILD)/$(ECO_BASE)/1_synth.v
	@$(STAMP) $@ $(SYNTH_SCRIPT) tools/tools.mk $(eco_spol_SOURCES) $(spol_SDC) $(ECO_LIKE) \
	  $(call libs,spol,slow) $(call lefs,spol) -- "$(SYNTH_DONT_USE)" "$(spol_BLACKBOXES)" "$(spol_SYNTH_MODE)"

$(ECO_CHANGE)/1_synth.v: $(ECO_CHANGE)/1_synth.sig
	mkdir -p $(ECO_CHANGE)/stages
	SYNTH_TOP=$(spol_TOP) SYNTH_OUT=$(ECO_CHANGE) MODE=$(spol_SYNTH_MODE) $(eco_synth_env) SYNTH_LIKE=$(ECO_LIKE) \
	  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_LIBS="$(call libs,spol,slow)" SYNTH_LEFS="$(call lefs,spol)" \
	  SYNTH_BLACKBOXES="$(spol_BLACKBOXES)" SYNTH_SOURCES="$(eco_spol_SOURCES)" SYNTH_SDC=$(spol_SDC) \
	  nice $(SYNTH_RUN) > $(ECO_CHANGE)/1_synth.log 2>&1

$(ECO_CHANGE)/6_final.sig: FORCE $(ECO_CHANGE)/1_synth.sig $(BUILD)/$(ECO_BASE)/6_final.sig
	@$(STAMP) $@ $(ECO_CHANGE)/1_synth.sig $(BUILD)/$(ECO_BASE)/6_final.sig flow/eco_change.py flow/eco_change.tcl \
	  flow/load.tcl flow/rc_corners.tcl flow/report.tcl $(SYNTH_SCRIPT) -- "$(ECO_SPARE_MASTERS)" "$(ECO_INVERTER)" "$(ECO_BUFFER)" \
	  "$(ECO_TOP_LAYER)" "$(ECO_PROOF_SCOPE)" "$(call route_env,spol)"

# The difference is synthesized in two forms onto the spare masters alone, and the
# smaller is mapped. The changed netlist must then match the patched synthesis, and
# no shape on Via4 and above may differ from the base.
$(ECO_CHANGE)/6_final.odb: $(ECO_CHANGE)/6_final.sig $(ECO_CHANGE)/1_synth.v $(BUILD)/$(ECO_BASE)/6_final.odb
	rm -rf $(ECO_PATCH)
	mkdir -p $(ECO_PATCH)
	$(PYTHON) flow/eco_change.py find $(eco_netlist_options) --base $(BUILD)/$(ECO_BASE)/6_final.v \
	  --new $(ECO_CHANGE)/1_synth.v --folder $(ECO_PATCH) > $(ECO_PATCH)/find.log
	$(foreach form,$(ECO_FORMS),mkdir -p $(ECO_PATCH)/$(form)/stages && : > $(ECO_PATCH)/$(form)/eco_patch.sdc && \
	  SYNTH_TOP=eco_patch SYNTH_OUT=$(ECO_PATCH)/$(form) $(eco_synth_env) \
	  SYNTH_DONT_USE="$$($(PYTHON) flow/eco_change.py dont-use --liberty $(SC_LIB_slow) --masters $(ECO_SPARE_MASTERS))" \
	  SYNTH_LIBS="$(SC_LIB_slow)" SYNTH_LEFS="$(TECH_LEF) $(SC_LEF)" SYNTH_BLACKBOXES= \
	  SYNTH_SOURCES=$(ECO_PATCH)/$(form)/eco_patch.v SYNTH_SDC=$(ECO_PATCH)/$(form)/eco_patch.sdc \
	  $(SYNTH_RUN) > $(ECO_PATCH)/$(form)/synth.log 2>&1 &&) true
	$(PYTHON) flow/eco_change.py assign --liberty $(SC_LIB_slow) --lef $(eco_lefs) --plan $(ECO_PATCH)/eco_patch.json \
	  --patch $(foreach form,$(ECO_FORMS),$(ECO_PATCH)/$(form)/1_synth.v) --base $(BUILD)/$(ECO_BASE)/6_final.v \
	  --def $(BUILD)/$(ECO_BASE)/6_final.def --inverter $(ECO_INVERTER) --buffer $(ECO_BUFFER) \
	  --edits $(ECO_PATCH)/edits.tsv --spares-out $(ECO_PATCH)/spares.tsv >> $(ECO_PATCH)/find.log
	$(call route_env,spol) RESULTS_DIR=$(ECO_CHANGE) ECO_BASE=$(ECO_BASE) ECO_EDITS=$(ECO_PATCH)/edits.tsv \
	  ECO_SPARES=$(ECO_PATCH)/spares.tsv ECO_TOP_LAYER=$(ECO_TOP_LAYER) \
	  nice $(PNR_RUN) flow/eco_change.tcl > $(ECO_CHANGE)/6_final.log 2>&1
	$(PYTHON) flow/eco_change.py verify $(eco_netlist_options) --base $(ECO_CHANGE)/6_final.v \
	  --new $(ECO_CHANGE)/1_synth.v --folder $(ECO_PATCH) --plan $(ECO_PATCH)/eco_patch.json > $(ECO_PATCH)/verify.log; \
	  status=$$?; cat $(ECO_PATCH)/verify.log; exit $$status
	$(PYTHON) flow/eco_change.py frozen --lef $(TECH_LEF) --base-def $(BUILD)/$(ECO_BASE)/6_final.def \
	  --def $(ECO_CHANGE)/6_final.def > $(ECO_PATCH)/frozen.log; \
	  status=$$?; cat $(ECO_PATCH)/frozen.log; exit $$status
	@test ! -s $(ECO_CHANGE)/6_final.drc.rpt || { echo "eco-change: the router left violations, see $(ECO_CHANGE)/6_final.drc.rpt"; false; }

$(ECO_CHANGE)/6_final.gds: $(ECO_CHANGE)/6_final.odb flow/gds.py $(block_gds_spol)
	$(PYTHON) flow/gds.py --def $(ECO_CHANGE)/6_final.def --map $(STREAM_MAP) --lef $(call lefs,spol) \
	  --gds $(SC_GDS) $(call macro_gds,spol) $(block_gds_spol) --top $(spol_TOP) --out $@ \
	  > $(ECO_CHANGE)/6_final_gds.log 2>&1

# the changed region: used spares highlighted, and the nets whose pins changed
$(ECO_CHANGE)/change.png: $(ECO_CHANGE)/6_final.odb flow/eco_picture.tcl
	LEF_FILES="$(call lefs,spol)" DEF_FILE=$(ECO_CHANGE)/6_final.def IMAGE=$@ \
	  ECO_SPARES=$(ECO_PATCH)/spares.tsv ECO_RECORD=$(ECO_CHANGE)/change.rpt \
	  $(PICTURE_GUI_RUN) flow/eco_picture.tcl > $(ECO_CHANGE)/change_picture.log 2>&1
