# The kit's antenna deck, counted strictly (scripts/antenna_strict.py), on the top's
# merged GDS, and once on a copy whose top-level diodes are taken out, which must fail.
# The deck reads relative paths from the GDS folder, so it is given absolute ones.
# Each takes about 20 minutes on three threads; neither is part of `make signoff`.
KLAYOUT ?= klayout
ANTENNA_DIR = $(BUILD)/antenna
ANTENNA_THREADS ?= 3
KIT_ANTENNA_DECK = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
antenna_run = $(KLAYOUT) -b -r $(abspath $(ANTENNA_DIR))/strict.drc -rd input=$(abspath $(1)) -rd topcell=spol \
  -rd report=$(abspath $(ANTENNA_DIR))/$(2).lyrdb -rd threads=$(ANTENNA_THREADS) > $(ANTENNA_DIR)/$(2).log 2>&1

.PHONY: antenna-strict antenna-strict-bad

$(ANTENNA_DIR)/strict.drc: scripts/antenna_strict.py
	$(PYTHON) scripts/antenna_strict.py deck --kit $(KIT_ANTENNA_DECK) --out $@

antenna-strict: $(ANTENNA_DIR)/strict.drc $(BUILD)/spol/6_final.gds
	$(call antenna_run,$(BUILD)/spol/6_final.gds,spol) || true
	$(PYTHON) scripts/antenna_strict.py read --report $(ANTENNA_DIR)/spol.lyrdb --log $(ANTENNA_DIR)/spol.log

antenna-strict-bad: $(ANTENNA_DIR)/strict.drc $(BUILD)/spol/6_final.gds
	$(PYTHON) scripts/antenna_strict.py strip --gds $(BUILD)/spol/6_final.gds --top spol \
	  --cell sg13g2_antennanp --out $(ANTENNA_DIR)/spol_no_diodes.gds
	$(call antenna_run,$(ANTENNA_DIR)/spol_no_diodes.gds,bad) || true
	$(PYTHON) scripts/antenna_strict.py read --report $(ANTENNA_DIR)/bad.lyrdb --log $(ANTENNA_DIR)/bad.log --expect-fail
