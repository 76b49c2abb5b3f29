# ring node unit bench: make unit-ring
RING_UNIT_DIR = tests/unit/ring
RING_UNIT_BUILD = $(BUILD)/unit/ring
RING_UNIT_CASES = tests/cases/ring/traffic.hex

# name: seed, ring_clk phase in ns, extra plusargs; every run but the four-state one
# starts from a random state
ring_unit_runs = phase53 phase19 phase61 slow31 drift four_state
ring_unit_four_state = 6 4.6
ring_unit_phase53 = 1 5.3
ring_unit_phase19 = 2 1.9
ring_unit_phase61 = 3 6.1
ring_unit_slow31 = 4 3.1 +slow
ring_unit_drift = 5 0.7 +ring_period=31.9

ring_unit_seed = $(word 1,$(ring_unit_$(1)))
ring_unit_start = $(if $(filter four_state,$(1)),,$(call sim_random_start,$(call ring_unit_seed,$(1)),ring_node))
ring_unit_args = +seed=$(word 1,$(ring_unit_$(1))) +ring_phase=$(word 2,$(ring_unit_$(1))) $(wordlist 3,9,$(ring_unit_$(1)))

.PHONY: unit-ring
unit-ring: $(foreach run,$(ring_unit_runs),$(RING_UNIT_BUILD)/$(run).pass)

# the committed vectors must be what the model gives today
$(RING_UNIT_BUILD)/traffic.ok: $(RING_UNIT_DIR)/gen_cases.py model/ring.py $(RING_UNIT_CASES)
	mkdir -p $(@D)
	$(PYTHON) $< $(RING_UNIT_BUILD)/traffic.hex
	cmp $(RING_UNIT_BUILD)/traffic.hex $(RING_UNIT_CASES)
	touch $@

# reset_sync places a kit cell
$(RING_UNIT_BUILD)/cells.f: $(MAKEFILE_LIST)
	mkdir -p $(@D)
	printf '%s\n' +define+FUNCTIONAL -v $(SC_VERILOG_DIR)/sg13g2_udp.v -v $(SC_VERILOG_DIR)/sg13g2_stdcell.v > $@

$(RING_UNIT_BUILD)/%.pass: $(RING_UNIT_BUILD)/traffic.ok $(RING_UNIT_BUILD)/cells.f $(RING_UNIT_DIR)/ring.f $(shell cat $(RING_UNIT_DIR)/ring.f)
	$(call sim_run,$(RING_UNIT_BUILD)/cells.f -f $(RING_UNIT_DIR)/ring.f,ring_tb,$(call ring_unit_seed,$*)) \
	  $(call ring_unit_start,$*) \
	  +cases=$(RING_UNIT_CASES) $(call ring_unit_args,$*) > $(@:.pass=.log) 2>&1
	grep -q '^PASS' $(@:.pass=.log)
	touch $@
