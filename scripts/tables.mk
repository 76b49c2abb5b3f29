# clock trees and cells by role of both routed levels, written into runs/clock_tree_$(RUN).rst
TABLES_DIR ?= $(BUILD)/tables
CHAN_RUN ?= $(RUN)

# Each level is timed twice, on sign-off's extraction and on the flow's, because
# the two read the clock nets with different capacitance.
table_spef_signoff = $(BUILD)/signoff/$(1)/parasitics/$(SLOW_CORNER).spef
table_spef_flow = $(BUILD)/$(1)/6_final_slow.spef
table_session = $(call flow_env,$(1)) LIB_FILES="$(call libs,$(1),slow)" FAST_LIB_FILES= SIGNOFF_MODE=func \
  TABLES_DIR=$(TABLES_DIR) TABLES_PARASITICS=$(2) TABLES_SPEF=$(call table_spef_$(2),$(1)) \
  nice $(PNR_RUN) scripts/clock_tables.tcl > $(TABLES_DIR)/$(1)_$(2).log 2>&1 || \
  { echo "clock-tables: the $(1) session on the $(2) parasitics failed, see $(TABLES_DIR)/$(1)_$(2).log"; exit 1; }

.PHONY: clock-tables

clock-tables:
	@if [ -z "$(RUN)" ]; then echo "clock-tables: name the run, as in RUN=spol-route-12 CHAN_RUN=chan-route-11"; exit 1; fi
	@mkdir -p $(TABLES_DIR)
	@rm -f $(foreach level,$(LEVELS),$(TABLES_DIR)/$(level)_*.tsv)
	@$(foreach level,$(LEVELS),$(foreach parasitics,signoff flow,$(call table_session,$(level),$(parasitics)); \
	  grep "^clock tables:" $(TABLES_DIR)/$(level)_$(parasitics).log;))
	$(PYTHON) scripts/clock_tables.py --build $(BUILD) --tables $(TABLES_DIR) --run $(RUN) --chan-run $(CHAN_RUN) \
	  --out runs/clock_tree_$(RUN).rst
