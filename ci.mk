CI_THREADS ?= 2
CI_OUT = $(BUILD)/ci
SIGNOFF ?= signoff

CI_STEPS = function-chan function-spol coverage-chan coverage-spol mutants-chan mutants-spol \
  resets units flow-chan flow-spol early-chan early-spol layout-chan layout-spol \
  routed-chan routed-spol floorplan equiv

.PHONY: ci ci-floorplan ci-equiv ci-resets ci-units

ci:
	$(PYTHON) scripts/ci_steps.py --out $(CI_OUT) --make "$(MAKE) --no-print-directory" $(CI_STEPS)

# the latest layout of a level, or its netlist before there is one
ci_layout = $(or $(lastword $(sort $(wildcard $(BUILD)/$(1)/[2-9]_*.def))),$(BUILD)/$(1)/1_synth.v)
ci_placed = $(lastword $(sort $(wildcard $(BUILD)/$(1)/[5-9]_*.def)))

define ci_level_rules
.PHONY: ci-function-$(1) ci-coverage-$(1) ci-mutants-$(1) ci-flow-$(1) ci-early-$(1) ci-layout-$(1) ci-routed-$(1)

ci-function-$(1):
	$(SIGNOFF) run signoff/$(1).toml -j $(CI_THREADS) -D build=$(BUILD) --only lock,design,bench --out $(CI_OUT)/function-$(1)

# from RTL freeze on
ci-coverage-$(1):
	$(SIGNOFF) run signoff/$(1).toml -j $(CI_THREADS) -D build=$(BUILD) --only coverage --out $(CI_OUT)/coverage-$(1)

ci-mutants-$(1):
	$(SIGNOFF) run signoff/$(1).toml -j $(CI_THREADS) -D build=$(BUILD) --only mutants --out $(CI_OUT)/mutants-$(1)

ci-flow-$(1):
	$(MAKE) --no-print-directory $(1)

ci-early-$(1):
	$(SIGNOFF) run signoff/$(1).toml -j $(CI_THREADS) -D build=$(BUILD) --early $$(call ci_layout,$(1)) --out $(CI_OUT)/early-$(1)

ci-layout-$(1):
	@test -n "$$(call ci_placed,$(1))" || { echo "$(1) has no placed layout under $(BUILD)/$(1)"; exit 1; }
	$(SIGNOFF) run signoff/$(1).toml -j $(CI_THREADS) -D build=$(BUILD) --only placement,macros,grid \
	  -D layout=$$(basename $$(notdir $$(call ci_placed,$(1)))) --out $(CI_OUT)/layout-$(1)

# router violations, opens and shorts, and slack on the extracted layout; signoff/pending holds the known misses
ci-routed-$(1):
	@test -f $(BUILD)/$(1)/6_final.def || { echo "$(1) has no routed layout under $(BUILD)/$(1)"; exit 1; }
	$(SIGNOFF) run signoff/$(1).toml -j $(CI_THREADS) -D build=$(BUILD) --only routing,slack \
	  -D layout=6_final --out $(CI_OUT)/routed-$(1)
endef
$(foreach level,chan spol,$(eval $(call ci_level_rules,$(level))))

ci-floorplan:
	$(MAKE) --no-print-directory check-floorplan

ci-equiv:
	$(MAKE) --no-print-directory equiv

ci-resets:
	$(MAKE) --no-print-directory reset-tests

# the unit testbenches of the FFT, the partition's units, the ring node and the top's datapath and control
ci-units:
	$(MAKE) --no-print-directory unit-fft chan-units unit-ring unit-topdp unit-topctl
