# each level's reset trees: clear pins, depth, cells, worst slew, and recovery and
# removal slack at the clear pins, one corner and mode a session, on sign-off's
# parasitics (RESET_TREE_PARASITICS=flow for the flow's)
RESET_TREE_DIR ?= $(BUILD)/reset_tree
RESET_TREE_PARASITICS ?= signoff
# the sign-off run whose parasitics are read, one folder a level
RESET_TREE_SIGNOFF ?= $(BUILD)/signoff
RESET_TREE_LABEL ?= $(notdir $(abspath $(BUILD)))
RESET_TREE_CORNERS = slow fast
RESET_TREE_MODES = func shift

reset_tree_name = $(RESET_TREE_DIR)/$(1)/$(2)_$(3)

# level, corner, mode
reset_tree_env = $(call route_env,$(1)) LIB_FILES="$(call libs,$(1),$(2))" FAST_LIB_FILES= \
  RESET_SYNCS="$(RESET_SYNCS)" RESET_TREE_CORNER=$(2) SIGNOFF_MODE=$(3) \
  RESET_TREE_PARASITICS=$(RESET_TREE_PARASITICS) \
  RESET_TREE_SIGNOFF_SPEF=$(RESET_TREE_SIGNOFF)/$(1)/parasitics/$(corner_name_$(2)).spef \
  RESET_TREE_OUT=$(call reset_tree_name,$(1),$(2),$(3)).tsv

define reset_tree_rule
$(call reset_tree_name,$(1),$(2),$(3)).tsv: FORCE
	@mkdir -p $(RESET_TREE_DIR)/$(1)
	@$$(call reset_tree_env,$(1),$(2),$(3)) nice $$(PNR_RUN) scripts/reset_tree.tcl \
	  > $(call reset_tree_name,$(1),$(2),$(3)).log 2>&1 || \
	  { echo "reset tree $(1) $(2) $(3): FAIL, see $(call reset_tree_name,$(1),$(2),$(3)).log"; \
	    grep "FAIL" $(call reset_tree_name,$(1),$(2),$(3)).log; false; }
endef

$(foreach level,$(LEVELS),$(foreach corner,$(RESET_TREE_CORNERS),$(foreach mode,$(RESET_TREE_MODES), \
  $(eval $(call reset_tree_rule,$(level),$(corner),$(mode))))))

reset_tree_tables = $(foreach level,$(LEVELS),$(foreach corner,$(RESET_TREE_CORNERS), \
  $(foreach mode,$(RESET_TREE_MODES),$(call reset_tree_name,$(level),$(corner),$(mode)).tsv)))

reset_tree_record = $(PYTHON) scripts/reset_tree.py --tables $(1) --levels $(LEVELS) --corners $(RESET_TREE_CORNERS) \
  --modes $(RESET_TREE_MODES) --syncs $(RESET_SYNCS) --source $(RESET_TREE_PARASITICS) --label "$(RESET_TREE_LABEL)"

.PHONY: reset-tree reset-tree-bad

reset-tree: $(reset_tree_tables)
	$(call reset_tree_record,$(RESET_TREE_DIR)) --out $(RESET_TREE_DIR)/table.tsv

# The table must not be written from a session that stopped short, and a session must
# fail where it finds no synchronizer of the name that it is given.
reset-tree-bad:
	@rm -rf $(RESET_TREE_DIR)/bad && mkdir -p $(RESET_TREE_DIR)/bad && \
	  cp -r $(foreach level,$(LEVELS),$(RESET_TREE_DIR)/$(level)) $(RESET_TREE_DIR)/bad/
	@sed -i '$$d' $(RESET_TREE_DIR)/bad/spol/slow_func.tsv
	@status=0; \
	if $(call reset_tree_record,$(RESET_TREE_DIR)/bad) > $(RESET_TREE_DIR)/bad/table.txt 2>&1; then \
	  echo "reset-tree-bad: a truncated table gave a record, which it must not"; status=1; \
	elif grep -q "slow_func.tsv: the table stops short" $(RESET_TREE_DIR)/bad/table.txt; then \
	  grep -m1 "FAIL" $(RESET_TREE_DIR)/bad/table.txt; \
	else \
	  echo "reset-tree-bad: the record failed for another reason, see $(RESET_TREE_DIR)/bad/table.txt"; status=1; \
	fi; \
	if $(call reset_tree_env,chan,slow,func) RESET_SYNCS="u_core_reset u_missing_reset" \
	  RESET_TREE_OUT=$(RESET_TREE_DIR)/bad/missing.tsv $(PNR_RUN) scripts/reset_tree.tcl \
	  > $(RESET_TREE_DIR)/bad/missing.log 2>&1; then \
	  echo "reset-tree-bad: a session with a synchronizer that is not there passed, which it must not"; status=1; \
	elif grep -q "FAIL no synchronizer u_missing_reset" $(RESET_TREE_DIR)/bad/missing.log; then \
	  grep "FAIL" $(RESET_TREE_DIR)/bad/missing.log; \
	else \
	  echo "reset-tree-bad: the session failed for another reason, see $(RESET_TREE_DIR)/bad/missing.log"; status=1; \
	fi; \
	exit $$status
