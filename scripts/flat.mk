# flat timing of the top that ships and the partition, one corner and mode a session
FLAT_DIR = $(BUILD)/flat
FLAT_TOP ?= $(BUILD)/$(SHIP_TOP)
FLAT_CHAN ?= $(BUILD)/chan
FLAT_CORNERS = slow fast
FLAT_MODES = func shift

flat_libs = $(SC_LIB_$(1)) $(call macro_libs_$(1),chan) $(call macro_libs_$(1),spol)
flat_env = FLAT_CORNER=$(1) SIGNOFF_MODE=$(2) FLAT_TOP=$(FLAT_TOP) FLAT_CHAN=$(FLAT_CHAN) \
  FLAT_OUT=$(3) FLAT_SDC=$(spol_SDC) FLAT_LIBS="$(call flat_libs,$(1))"
flat_session = $(call flat_env,$(1),$(2),$(3)) nice $(PNR_RUN) scripts/flat_constraints.tcl \
  > $(3)/$(1)_$(2).log 2>&1 && \
  $(call flat_env,$(1),$(2),$(3)) nice $(PNR_RUN) scripts/flat_timing.tcl >> $(3)/$(1)_$(2).log 2>&1

.PHONY: flat-timing flat-timing-bad bus-layers sram-clock-lead sram-clock-lead-bad

flat-timing:
	@mkdir -p $(FLAT_DIR)
	@status=0; $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES), \
	  $(call flat_session,$(corner),$(mode),$(FLAT_DIR)) || status=1; \
	  grep "^flat \(timing\|constraints\)" $(FLAT_DIR)/$(corner)_$(mode).log | tail -n 1 || \
	  echo "flat timing $(corner)_$(mode): FAIL no verdict, see $(FLAT_DIR)/$(corner)_$(mode).log";)) \
	exit $$status

# the check must reject a run in which one partition copy has no parasitics
flat-timing-bad:
	@mkdir -p $(FLAT_DIR)/bad
	@export FLAT_SPEF_INSTANCES="u_chan0 u_chan1 u_chan3"; \
	if $(call flat_session,slow,func,$(FLAT_DIR)/bad); then \
	  echo "flat timing without the SPEF of u_chan2: passed, which it must not"; exit 1; \
	elif grep -q "drivers without parasitics" $(FLAT_DIR)/bad/slow_func.log; then \
	  grep "^flat timing" $(FLAT_DIR)/bad/slow_func.log | tail -n 1; \
	else \
	  echo "flat timing without the SPEF of u_chan2: failed for another reason, see $(FLAT_DIR)/bad/slow_func.log"; exit 1; \
	fi

bus-layers:
	@mkdir -p $(FLAT_DIR)
	$(PYTHON) scripts/bus_layers.py --top $(FLAT_TOP)/6_final.def --chan $(FLAT_CHAN)/6_final.def \
	  > $(FLAT_DIR)/bus_layers.txt
	@cat $(FLAT_DIR)/bus_layers.txt

# Each request register's lead on its SRAM clock pin, on each routed level at both corners.
SRAM_LEAD_CORNERS = slow fast
sram_lead_session = $(call route_env,$(1)) LIB_FILES="$(call libs,$(1),$(2))" FAST_LIB_FILES= CORNER=$(2) \
  SPEF_FILE=$(BUILD)/$(1)/6_final_$(2).spef SRAM_LEAD_FLOOR=$(3) SRAM_CLOCK_SLEW=$(SRAM_CLOCK_SLEW_$(2)) \
  $(PNR_RUN) scripts/sram_clock_lead.tcl > $(4) 2>&1

sram-clock-lead:
	@mkdir -p $(FLAT_DIR)
	@status=0; $(foreach level,$(LEVELS),$(foreach corner,$(SRAM_LEAD_CORNERS), \
	  $(call sram_lead_session,$(level),$(corner),$(SRAM_LEAD_FLOOR_$(corner)),$(FLAT_DIR)/sram_clock_lead_$(level)_$(corner).log) || status=1; \
	  grep "^sram clock lead:" $(FLAT_DIR)/sram_clock_lead_$(level)_$(corner).log | sed "s/^/$(level) /" || \
	  echo "$(level) sram clock lead $(corner): FAIL no verdict, see $(FLAT_DIR)/sram_clock_lead_$(level)_$(corner).log";)) \
	exit $$status

# the check must reject a layout whose leads fall short, here by raising the floor 1 ns
sram-clock-lead-bad:
	@mkdir -p $(FLAT_DIR)/bad
	@log=$(FLAT_DIR)/bad/sram_clock_lead_chan_slow.log; \
	if $(call sram_lead_session,chan,slow,$(shell awk 'BEGIN { print $(SRAM_LEAD_FLOOR_slow) + 1 }'),$$log); then \
	  echo "sram clock lead with a floor 1 ns higher: passed, which it must not"; exit 1; \
	elif grep -q "below the floor" $$log; then \
	  grep "^sram clock lead:" $$log; \
	else \
	  echo "sram clock lead with a floor 1 ns higher: failed for another reason, see $$log"; exit 1; \
	fi

# each top SRAM's longest pin net and the ECO stage's pin buffers on one routed layout
SRAM_NETS_STAGE ?= 6_final
.PHONY: sram-nets sram-nets-bad
sram-nets:
	@test -n "$(RUN)" || { echo "sram-nets names the run that it records: RUN=..."; exit 1; }
	@mkdir -p $(FLAT_DIR)
	@$(call route_env,spol) LIB_FILES="$(call libs,spol,slow)" FAST_LIB_FILES= SRAM_NETS_STAGE=$(SRAM_NETS_STAGE) \
	  SRAM_NETS_OUT=$(FLAT_DIR)/sram_nets.tsv $(PNR_RUN) scripts/sram_nets.tcl > $(FLAT_DIR)/sram_nets.log 2>&1 || \
	  { echo "sram nets: FAIL, see $(FLAT_DIR)/sram_nets.log"; exit 1; }
	@grep "^sram nets:" $(FLAT_DIR)/sram_nets.log
	@$(PYTHON) scripts/sram_nets.py --table $(FLAT_DIR)/sram_nets.tsv --run $(RUN) --out runs/sram_nets_$(RUN).rst

# the placed layout has no wires, so the script must stop on it
sram-nets-bad:
	@mkdir -p $(FLAT_DIR)/bad
	@if $(call route_env,spol) LIB_FILES="$(call libs,spol,slow)" FAST_LIB_FILES= SRAM_NETS_STAGE=5_place \
	  SRAM_NETS_OUT=$(FLAT_DIR)/bad/sram_nets.tsv $(PNR_RUN) scripts/sram_nets.tcl > $(FLAT_DIR)/bad/sram_nets.log 2>&1; then \
	  echo "sram nets on the placed layout: passed, which it must not"; exit 1; \
	elif grep -q "has no routed wire" $(FLAT_DIR)/bad/sram_nets.log; then \
	  echo "sram nets on the placed layout: stopped on a net without wires, as it must"; \
	else \
	  echo "sram nets on the placed layout: failed for another reason, see $(FLAT_DIR)/bad/sram_nets.log"; exit 1; \
	fi
