CHECKS_BUILD = $(BUILD)/checks
CHECKS_SEED ?= 1
OPENROAD ?= openroad -exit -no_splash
SC_VERILOG_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

ifndef sim_run
include tools/sim.mk
endif

checks_models = $(SC_VERILOG_DIR)/sg13g2_udp.v $(SC_VERILOG_DIR)/sg13g2_stdcell.v \
  $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(foreach macro,$(chan_MACROS) $(spol_MACROS),$(SRAM_DIR)/verilog/$(macro).v)

# packages ahead of the modules that import them
ordered = $(filter %_pkg.sv,$(1)) $(filter-out %_pkg.sv,$(1))

# the simulator command as the scripts take it, with {files} and {top} filled in by them
checks_simulate = $(call sim_run,{files},{top},$(CHECKS_SEED))
checks_simulate_netlist = $(call sim_run,{files},{top},$(CHECKS_SEED),,$(sim_netlist))

# the latest layout of a level that has its chains stitched
stitched = $(lastword $(sort $(wildcard $(BUILD)/$(1)/[4-9]_*.def)))

CHAN_BENCH_RUNS = $(notdir $(patsubst %/,%,$(wildcard tests/cases/chan/*/)))

.PHONY: checks chan-cases chan-bench legs legs-netlist four-state scan-shift scan-shift-chan scan-shift-spol

checks: chan-bench legs legs-netlist four-state scan-shift

$(CHECKS_BUILD)/models.f: $(MAKEFILE_LIST)
	mkdir -p $(@D)
	printf '%s\n' +define+FUNCTIONAL $(addprefix -v ,$(checks_models)) > $@

chan-cases:
	$(PYTHON) model/gen_chan_cases.py

# the committed cases must be what the model gives now
chan-bench: $(CHECKS_BUILD)/models.f
	rm -rf $(CHECKS_BUILD)/chan_cases
	$(PYTHON) model/gen_chan_cases.py --out $(CHECKS_BUILD)/chan_cases
	diff -r -q tests/cases/chan $(CHECKS_BUILD)/chan_cases
	mkdir -p $(CHECKS_BUILD)/chan_bench
	printf '%s\n' "-f $(CHECKS_BUILD)/models.f" $(call ordered,$(chan_SOURCES)) tb/chan_tb.sv \
	  > $(CHECKS_BUILD)/chan_bench/files.f
	failed=; for run in $(CHAN_BENCH_RUNS); do \
	  log=$(CHECKS_BUILD)/chan_bench/$$run.log; \
	  if nice $(call sim_run,$(CHECKS_BUILD)/chan_bench/files.f,chan_tb,$(CHECKS_SEED),,+test=$$run) > $$log 2>&1 \
	    && grep -q '^BENCH PASS' $$log; then echo "chan bench: $$run passes"; \
	  else echo "chan bench: $$run FAILS, see $$log"; failed="$$failed $$run"; fi; \
	done; test -z "$$failed"

# the top that ships, from its own copy of the sources and benches
legs_bench = $(call ship_file,tests/legs/leg_tb.sv)

legs: $(CHECKS_BUILD)/models.f $$(SHIP_SOURCES) $$(legs_bench)
	mkdir -p $(CHECKS_BUILD)/legs
	printf '%s\n' "-f $(CHECKS_BUILD)/models.f" $(call ordered,$(SHIP_SOURCES)) $(legs_bench) \
	  > $(CHECKS_BUILD)/legs/files.f
	nice $(call sim_run,$(CHECKS_BUILD)/legs/files.f,leg_tb,$(CHECKS_SEED)) > $(CHECKS_BUILD)/legs/legs.log 2>&1 \
	  || { grep '^legs\|ERROR\|LEGS' $(CHECKS_BUILD)/legs/legs.log; exit 1; }
	grep '^legs\|^LEGS' $(CHECKS_BUILD)/legs/legs.log
	grep -q '^LEGS PASS' $(CHECKS_BUILD)/legs/legs.log

# the leg test on both final netlists, with the one package that the bench takes from the sources
legs_netlist_dir = $(CHECKS_BUILD)/legs_netlist
legs_package = $(call ship_file,$(filter %_pkg.sv,$(common_SOURCES)))
legs-netlist: $(CHECKS_BUILD)/models.f $$(legs_package) $$(legs_bench)
	mkdir -p $(legs_netlist_dir)
	$(PYTHON) scripts/leg_probes --top $(BUILD)/$(SHIP_TOP)/6_final.v --block $(BUILD)/chan/6_final.v \
	  --out $(legs_netlist_dir)/leg_probes.svh
	printf '%s\n' "-f $(CHECKS_BUILD)/models.f" $(legs_package) $(legs_netlist_dir)/leg_probes.svh \
	  $(BUILD)/$(SHIP_TOP)/6_final.v $(BUILD)/chan/6_final.v $(legs_bench) > $(legs_netlist_dir)/files.f
	nice $(call sim_run,$(legs_netlist_dir)/files.f,leg_tb,$(CHECKS_SEED),,$(sim_netlist)) > $(legs_netlist_dir)/legs.log 2>&1 \
	  || { grep '^legs\|ERROR\|LEGS' $(legs_netlist_dir)/legs.log; exit 1; }
	grep '^legs\|^LEGS' $(legs_netlist_dir)/legs.log
	grep -q '^LEGS PASS' $(legs_netlist_dir)/legs.log

four_state_bench = $(call ship_file,tests/four_state/four_state_tb.sv)
four-state: $(CHECKS_BUILD)/models.f $$(SHIP_SOURCES) $$(four_state_bench)
	nice $(PYTHON) scripts/four_state_sim --out $(CHECKS_BUILD)/four_state --simulate '$(checks_simulate)' \
	  --options $(CHECKS_BUILD)/models.f --bench $(four_state_bench) $(call ordered,$(SHIP_SOURCES))

scan-shift: scan-shift-chan scan-shift-spol

scan-shift-chan: $(CHECKS_BUILD)/models.f
	nice $(PYTHON) scripts/scan_shift --top chan --layout "$(call stitched,chan)" --chains $(BUILD)/chan/4_stitch.log \
	  --lef $(call lefs,chan) --openroad "$(OPENROAD)" --simulate '$(checks_simulate_netlist)' \
	  --options $(CHECKS_BUILD)/models.f --out $(CHECKS_BUILD)/scan_shift/chan

# The top's chains [6:0] and the seven chains of each partition copy from port 7 on. The
# changed top keeps the base's chains, which its stitch log gives.
scan-shift-spol: $(CHECKS_BUILD)/models.f
	nice $(PYTHON) scripts/scan_shift --top spol --layout "$(call stitched,$(SHIP_TOP))" \
	  --chains $(BUILD)/$(call base_of,$(SHIP_TOP))/4_stitch.log --lef $(call lefs,spol) \
	  --block-layout "$(call stitched,chan)" --block-chains $(BUILD)/chan/4_stitch.log \
	  --block-lef $(call lefs,chan) --block-first-port 7 --block-copies 4 --openroad "$(OPENROAD)" \
	  --simulate '$(checks_simulate_netlist)' --options $(CHECKS_BUILD)/models.f --out $(CHECKS_BUILD)/scan_shift/$(SHIP_TOP)
