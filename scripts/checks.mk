# Floorplan and scan targets, on the latest placed or routed layout of each level.
FPCHECK_DIR = $(BUILD)/fpcheck
fpcheck_levels = $(or $(LEVEL),$(LEVELS))
fpcheck_layout = $(lastword $(sort $(wildcard $(BUILD)/$(1)/[5-9]_*.def)))
fpcheck_inputs = --lef $(call lefs,$(1)) --settings flow/settings.mk --chains $(BUILD)/$(1)/4_stitch.log --rtl rtl

.PHONY: check-floorplan check-floorplan-bad

check-floorplan:
	@mkdir -p $(FPCHECK_DIR)
	@status=0; $(foreach level,$(fpcheck_levels),$(PYTHON) scripts/check_floorplan.py --level $(level) \
	  --build $(BUILD) $(call fpcheck_inputs,$(level)) --json $(FPCHECK_DIR)/$(level).json || status=1;) \
	exit $$status

# each check is seen to reject a small edit of the real layout
check-floorplan-bad:
	@status=0; $(foreach level,$(fpcheck_levels),$(PYTHON) tests/checks/bad_layouts.py --level $(level) \
	  --def "$(call fpcheck_layout,$(level))" $(call fpcheck_inputs,$(level)) --out $(FPCHECK_DIR)/bad-$(level) \
	  || status=1;) exit $$status
