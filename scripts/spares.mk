# spare cells of each routed design against the plan that placement wrote (doc/plan.rst, Spare cells)
SPARES_DIR = $(BUILD)/spares
SPARE_DISTANCE = 110
spares_designs = $(or $(LEVEL),$(DESIGNS))

# masters whose distance from each control register is reported
SPARE_MASTERS = sg13g2_inv_1 sg13g2_buf_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 \
  sg13g2_xor2_1 sg13g2_mux2_1

# design, layout, report, used list
spares_check = $(PYTHON) scripts/spares.py --level $(1) --def $(2) \
  --plan $(BUILD)/$(call base_of,$(1))/5_place.spares.tsv --lef $(call lefs,$(call level_of,$(1))) \
  --bound $(SPARE_DISTANCE) --control $(patsubst %,'%',$($(call level_of,$(1))_SPARE_CONTROL)) \
  --masters $(SPARE_MASTERS) $(if $(4),--used $(4)) --report $(3)

.PHONY: spares spares-bad

spares:
	@mkdir -p $(SPARES_DIR)
	@status=0; $(foreach design,$(spares_designs),$(call spares_check,$(design),$(BUILD)/$(design)/6_final.def,\
	  $(SPARES_DIR)/$(design).txt,$($(design)_SPARES_USED)) || status=1;) exit $$status

# The check must pass the real partition and fail two broken copies of it: one
# cluster deleted, and a spare flip-flop clocked from a register's clock net.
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
	exit $$status
