# spare cells of each routed design against the plan that placement wrote (doc/plan.rst, Spare cells)
SPARES_DIR = $(BUILD)/spares
SPARE_DISTANCE = 110
spares_designs = $(or $(LEVEL),$(DESIGNS))

# The changed top is judged against its base's plan, with the spares that the ECO
# took into use. Any other design takes none.
spol_eco_SPARES_USED = $(ECO_PATCH)/spares.tsv

# design, layout, report, used list
spares_check = $(PYTHON) scripts/spares.py --level $(1) --def $(2) \
  --plan $(BUILD)/$(call base_of,$(1))/5_place.spares.tsv --lef $(call lefs,$(call level_of,$(1))) \
  --bound $(SPARE_DISTANCE) --control $(patsubst %,'%',$($(call level_of,$(1))_SPARE_CONTROL)) \
  --masters $(ECO_SPARE_MASTERS) $(if $(4),--used $(4)) --report $(3)

.PHONY: spares spares-bad

spares:
	@mkdir -p $(SPARES_DIR)
	@status=0; $(foreach design,$(spares_designs),$(call spares_check,$(design),$(BUILD)/$(design)/6_final.def,\
	  $(SPARES_DIR)/$(design).txt,$($(design)_SPARES_USED)) || status=1;) exit $$status

# The check must pass the real partition and fail two broken copies of it: one
# cluster deleted, and a spare flip-flop clocked from a register's clock net. It
# must also fail the changed top with one used spare taken off its list.
SPARE_BAD_CLUSTER = spare_c001

spares-bad:
	@mkdir -p $(SPARES_DIR)/bad
	@status=0; \
	if ! $(call spares_check,chan,$(BUILD)/chan/6_final.def,$(SPARES_DIR)/bad/real.txt) > /dev/null; then \
	  echo "spares-bad: not shown, the real partition fails its check"; status=1; \
	fi; \
	for fault in cluster clock; do \
	  $(PYTHON) tests/checks/spare_faults.py --def $(BUILD)/chan/6_final.def --out $(SPARES_DIR)/bad/$$fault.def \
	    --fault $$fault --cluster $(SPARE_BAD_CLUSTER) || { status=1; continue; }; \
	  if $(call spares_check,chan,$(SPARES_DIR)/bad/$$fault.def,$(SPARES_DIR)/bad/$$fault.txt) > /dev/null; then \
	    echo "spares-bad: the layout with fault $$fault passed, which it must not"; status=1; \
	  else \
	    grep '^FAIL' $(SPARES_DIR)/bad/$$fault.txt | head -3; \
	  fi; \
	done; \
	spare=$$(awk 'NF { print $$1; exit }' $(spol_eco_SPARES_USED)); \
	if [ -z "$$spare" ]; then \
	  echo "spares-bad: not shown, $(spol_eco_SPARES_USED) lists no used spare"; status=1; \
	elif ! $(PYTHON) tests/checks/spare_faults.py --used $(spol_eco_SPARES_USED) --out $(SPARES_DIR)/bad/unlisted.tsv \
	    --fault unlisted --spare $$spare; then \
	  status=1; \
	elif $(call spares_check,spol_eco,$(ECO_CHANGE)/6_final.def,$(SPARES_DIR)/bad/unlisted.txt,\
	    $(SPARES_DIR)/bad/unlisted.tsv) > /dev/null; then \
	  echo "spares-bad: the changed top with $$spare off its used list passed, which it must not"; status=1; \
	elif ! grep "^FAIL.*$$spare" $(SPARES_DIR)/bad/unlisted.txt; then \
	  echo "spares-bad: the changed top failed without naming $$spare"; status=1; \
	fi; \
	exit $$status
