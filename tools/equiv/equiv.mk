EQUIV_DIR = $(BUILD)/equiv
EQUIV_THREADS ?= 4
EQUIV_WALL ?= 1200

# The flow's latest database of a design, or its synthesized netlist before there is one or
# with EQUIV_FROM=synth. The changed top is proved against the patched sources.
equiv_layout = $(if $(filter synth,$(EQUIV_FROM)),,$(lastword $(sort $(wildcard $(BUILD)/$(1)/[2-9]_*.odb))))
equiv_libs = $(SC_LIB_slow) $(call macro_libs_slow,$(call level_of,$(1)))
equiv_liberty = $(subst $(space),$(comma) ,$(foreach lib,$(call equiv_libs,$(1)),'$(lib)'))
empty =
space = $(empty) $(empty)
comma = ,

.PHONY: equiv $(foreach design,$(DESIGNS),equiv-$(design) equiv-bad-$(design))

equiv: $(foreach design,$(DESIGNS),equiv-$(design))

define equiv_rules
equiv-$(1): $$$$($(1)_SOURCES)
	rm -rf $(EQUIV_DIR)/$(1)
	mkdir -p $(EQUIV_DIR)/$(1)/in

# the netlist, with the scan outputs taken off: the chains are not in the RTL
	layout="$(call equiv_layout,$(1))"; \
	if [ -n "$$$$layout" ]; then \
	  echo "netlist $$$$layout" > $(EQUIV_DIR)/$(1)/source.txt; \
	  if [ $$$$layout -ot $(BUILD)/$(1)/1_synth.v ]; then \
	    echo "note: $$$$layout is older than $(BUILD)/$(1)/1_synth.v" >> $(EQUIV_DIR)/$(1)/source.txt; fi; \
	  LEF_FILES="$(call lefs,$(call level_of,$(1)))" EQUIV_LAYOUT=$$$$layout EQUIV_NETLIST=$(EQUIV_DIR)/$(1)/net.v \
	    $(PNR_EXE) -exit -no_splash -threads $(EQUIV_THREADS) tools/equiv/netlist.tcl > $(EQUIV_DIR)/$(1)/netlist.log 2>&1; \
	else \
	  echo "netlist $(BUILD)/$(1)/1_synth.v" > $(EQUIV_DIR)/$(1)/source.txt; \
	  cp $(BUILD)/$(1)/1_synth.v $(EQUIV_DIR)/$(1)/net.v; \
	fi
	$(PYTHON) tools/equiv/drop_ports.py $(EQUIV_DIR)/$(1)/net.v $(EQUIV_DIR)/$(1)/in/net.v $($(1)_TOP) scan_out

# the reference, with the same black boxes and frame length as synthesis
	$(SYNTH_EXE) ref --top $($(1)_TOP) $(addprefix --lib ,$(call equiv_libs,$(1))) \
	  $(addprefix --blackbox ,$($(1)_BLACKBOXES)) $(if $(FFT_LEN),-G FFT_LEN=$(FFT_LEN)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/$(1)/in/ref.findings -o $(EQUIV_DIR)/$(1)/in/ref.v $$($(1)_SOURCES) \
	  > $(EQUIV_DIR)/$(1)/ref.log 2>&1

# synthesis stages guide the search, and need the black boxes that they instantiate
	cp -r $(BUILD)/$(1)/stages $(EQUIV_DIR)/$(1)/in/stages
	for stage in $(EQUIV_DIR)/$(1)/in/stages/*.v; do cat $(EQUIV_DIR)/$(1)/in/ref.v.boxes >> $$$$stage; done

	sed -e "s|@LIBERTY@|$(call equiv_liberty,$(1))|" -e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@WALL@|$(EQUIV_WALL)|" \
	  tools/equiv/$(call level_of,$(1)).yaml > $(EQUIV_DIR)/$(1)/job.yaml

# it refuses paths through links, so it runs in the real folder
	cd $$$$(realpath $(EQUIV_DIR)/$(1)) || exit 1; start=$$$$(date +%s); \
	  nice $(EQUIV_EXE) --config job.yaml > eqcheck.out 2>&1; status=$$$$?; \
	  echo "exit $$$$status after $$$$(( $$$$(date +%s) - start )) s" >> source.txt; \
	  grep "Verdict" eqcheck.out | tail -1 >> source.txt; \
	  cat source.txt; exit $$$$status

# the proof is seen to fail once, on one NAND of the netlist turned into a NOR; exit 2 (no
# answer) fails equiv-$(1) as well, while 3 to 5 would only show a refused input
equiv-bad-$(1):
	test -f $(EQUIV_DIR)/$(1)/job.yaml || { echo "run equiv-$(1) first"; exit 1; }
	rm -rf $(EQUIV_DIR)/bad-$(1)
	mkdir -p $(EQUIV_DIR)/bad-$(1)/in
	cp -r $(EQUIV_DIR)/$(1)/in/ref.v $(EQUIV_DIR)/$(1)/in/ref.v.boxes $(EQUIV_DIR)/$(1)/in/stages $(EQUIV_DIR)/bad-$(1)/in/
	cp $(EQUIV_DIR)/$(1)/job.yaml $(EQUIV_DIR)/bad-$(1)/
	$(PYTHON) tests/checks/mutate_netlist.py $(EQUIV_DIR)/$(1)/in/net.v $(EQUIV_DIR)/bad-$(1)/in/net.v
	cd $$$$(realpath $(EQUIV_DIR)/bad-$(1)) || exit 1; nice $(EQUIV_EXE) --config job.yaml > eqcheck.out 2>&1; status=$$$$?; \
	  grep "Verdict" eqcheck.out | tail -1; \
	  case $$$$status in \
	    1|2) echo "equiv-bad-$(1): the changed netlist is not proved (exit $$$$status)";; \
	    *) echo "equiv-bad-$(1): exit $$$$status, where a verdict on the design was due"; exit 1;; \
	  esac
endef
$(foreach design,$(DESIGNS),$(eval $(call equiv_rules,$(design))))
