# hold buffers by endpoint and cause, and the hold slack that each repair stage's
# parasitics give on the final netlist against sign-off's, one corner and mode a session
HOLD_DIR ?= $(BUILD)/hold
HOLD_THREADS ?= 4
HOLD_CORNERS = slow typ fast
HOLD_MODES = func shift
HOLD_SOURCES = placement global_route flow signoff
RUN ?=
CHAN_RUN ?=
# a buffer on an end that would meet this much without it is put down to the margin
HOLD_CAUSE_MARGIN ?= 0.1
# a sentence that the record adds to its account of the sessions
HOLD_NOTE ?=

hold_name = $(HOLD_DIR)/$(1)/$(2)_$(3)_$(4)
hold_tables = $(foreach level,$(LEVELS),$(foreach corner,$(HOLD_CORNERS),$(foreach mode,$(HOLD_MODES), \
  $(foreach source,$(HOLD_SOURCES),$(call hold_name,$(level),$(corner),$(mode),$(source)).tsv))))

# level, corner, mode, parasitics
hold_env = $(call route_env,$(1)) LIB_FILES="$(call timing_libs,$(1),$(2))" FAST_LIB_FILES= \
  HOLD_CORNER=$(2) SIGNOFF_MODE=$(3) HOLD_PARASITICS=$(4) \
  HOLD_SIGNOFF_SPEF=$(BUILD)/signoff/$(1)/parasitics/$(corner_name_$(2)).spef \
  HOLD_OUT=$(call hold_name,$(1),$(2),$(3),$(4)) HOLD_PATHS=$(if $(filter fast-signoff,$(2)-$(4)),1,0)

define hold_rule
$(call hold_name,$(1),$(2),$(3),$(4)).tsv: FORCE $(filter $(MACRO_LIB_DIR)/%,$(call timing_libs,$(1),$(2)))
	@mkdir -p $(HOLD_DIR)/$(1)
	@$$(call hold_env,$(1),$(2),$(3),$(4)) nice $$(PNR_RUN) scripts/hold_causes.tcl \
	  > $(call hold_name,$(1),$(2),$(3),$(4)).log 2>&1 || \
	  { echo "hold causes $(1) $(2) $(3) $(4): FAIL, see $(call hold_name,$(1),$(2),$(3),$(4)).log"; false; }
	@grep "^hold causes" $(call hold_name,$(1),$(2),$(3),$(4)).log | tail -n 1
endef

$(foreach level,$(LEVELS),$(foreach corner,$(HOLD_CORNERS),$(foreach mode,$(HOLD_MODES), \
  $(foreach source,$(HOLD_SOURCES),$(eval $(call hold_rule,$(level),$(corner),$(mode),$(source)))))))

$(hold_tables): THREADS = $(HOLD_THREADS)

hold_record = $(PYTHON) scripts/hold_causes.py --tables $(1) --build $(BUILD) --levels $(LEVELS) \
  --corners $(HOLD_CORNERS) --corner-names $(foreach corner,$(HOLD_CORNERS),$(corner)=$(corner_name_$(corner))) \
  --modes $(HOLD_MODES) --sources $(HOLD_SOURCES) \
  --margin $(HOLD_CAUSE_MARGIN) --run "$(2)" --chan-run "$(3)" --note "$(HOLD_NOTE)"

.PHONY: hold-causes hold-causes-bad

ifneq ($(filter hold-causes,$(MAKECMDGOALS)),)
ifeq ($(and $(RUN),$(CHAN_RUN)),)
$(error hold-causes names the runs that it records: RUN=... CHAN_RUN=...)
endif
endif

# make -j2 hold-causes RUN=... CHAN_RUN=... writes runs/hold_causes_RUN.rst
hold-causes: $(hold_tables)
	$(call hold_record,$(HOLD_DIR),$(RUN),$(CHAN_RUN)) --out runs/hold_causes_$(RUN).rst

# The record must not be written from a session that stopped short: the fast sign-off
# table of the top without its closing line, and a session whose SPEF is missing.
hold-causes-bad: THREADS = $(HOLD_THREADS)
hold-causes-bad:
	@rm -rf $(HOLD_DIR)/bad && mkdir -p $(HOLD_DIR)/bad && cp -r $(foreach level,$(LEVELS),$(HOLD_DIR)/$(level)) $(HOLD_DIR)/bad/
	@sed -i '$$d' $(HOLD_DIR)/bad/spol/fast_func_signoff.tsv
	@status=0; \
	if $(call hold_record,$(HOLD_DIR)/bad,bad,bad) --out $(HOLD_DIR)/bad/record.rst > $(HOLD_DIR)/bad/record.txt 2>&1; then \
	  echo "hold-causes-bad: a truncated table gave a record, which it must not"; status=1; \
	elif grep -q "fast_func_signoff.tsv" $(HOLD_DIR)/bad/record.txt; then \
	  grep -m1 "fast_func_signoff.tsv" $(HOLD_DIR)/bad/record.txt; \
	else \
	  echo "hold-causes-bad: the record failed for another reason, see $(HOLD_DIR)/bad/record.txt"; status=1; \
	fi; \
	if $(call hold_env,chan,fast,func,signoff) HOLD_SIGNOFF_SPEF=$(HOLD_DIR)/bad/missing.spef \
	  HOLD_OUT=$(HOLD_DIR)/bad/missing $(PNR_RUN) scripts/hold_causes.tcl \
	  > $(HOLD_DIR)/bad/missing.log 2>&1; then \
	  echo "hold-causes-bad: a session without its SPEF passed, which it must not"; status=1; \
	elif grep -q "FAIL missing .*missing.spef" $(HOLD_DIR)/bad/missing.log; then \
	  grep "FAIL missing" $(HOLD_DIR)/bad/missing.log; \
	else \
	  echo "hold-causes-bad: the session failed for another reason, see $(HOLD_DIR)/bad/missing.log"; status=1; \
	fi; \
	exit $$status
