# resets of the top that ships, from a random start: make reset-tests
RESET_DIR = tests/reset
RESET_BUILD ?= $(BUILD)/reset
RESET_JOBS = 3
RESET_BENCH = $(call ship_file,$(RESET_DIR)/reset_tb.sv)

# name: seed, target hop (0 the top, 2 u_chan1, 4 u_chan2, the last node of the ring)
reset_runs = top1 chan1 chan2 top4
reset_top1 = 1 0
reset_chan1 = 2 2
reset_chan2 = 3 4
reset_top4 = 4 0

reset_seed = $(word 1,$(reset_$(1)))
reset_args = $(call sim_random_start,$(call reset_seed,$(1)),spol) +seed=$(call reset_seed,$(1)) +hop=$(word 2,$(reset_$(1)))

.PHONY: reset-tests reset-tests-bad

reset-tests:
	@$(MAKE) --no-print-directory -j$(RESET_JOBS) -k $(foreach run,$(reset_runs) $(window_runs),$(RESET_BUILD)/$(run).pass)

$(RESET_BUILD)/models.f: $(RESET_DIR)/reset.mk
	mkdir -p $(@D)
	printf '%s\n' +define+FUNCTIONAL $(addprefix -v ,$(checks_models)) > $@

$(RESET_BUILD)/files.f: $(RESET_BUILD)/models.f $(RESET_DIR)/reset.mk rtl/sources.mk FORCE
	@printf '%s\n' "-f $<" $(call ordered,$(SHIP_SOURCES)) $(RESET_BENCH) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# one simulator thread a run, so that the runs side by side keep to RESET_JOBS cores
$(RESET_BUILD)/%.pass: SIM_THREADS = 1
$(RESET_BUILD)/%.pass: $(RESET_BUILD)/files.f $$(SHIP_SOURCES) $$(RESET_BENCH)
	@if ! nice $(call sim_run,$<,reset_tb,$(call reset_seed,$*)) $(call reset_args,$*) > $(@:.pass=.log) 2>&1; then \
	  grep -m 5 'ERROR\|^reset: [0-9]* errors' $(@:.pass=.log); \
	  echo "reset $*: FAIL, see $(@:.pass=.log)"; exit 1; \
	elif ! grep -q '^RESET PASS' $(@:.pass=.log); then \
	  echo "reset $*: FAIL, the log ends without RESET PASS, see $(@:.pass=.log)"; exit 1; \
	fi
	@grep '^reset: .*cases\|^reset: [0-9]* errors' $(@:.pass=.log) | sed 's/^reset:/reset $*:/'
	@echo "reset $*: RESET PASS (seed $(call reset_seed,$*), hop $(word 2,$(reset_$*)))"
	@touch $@

# the bench must fail on changed copies of the RTL, run as top1 beside the unchanged design
reset_bad_cases = ring_link diode_half
reset_bad_run = top1

# ring_link as it was before review case C6
reset_bad_ring_link_file = $(call ship_file,rtl/common/ring_link.sv)
reset_bad_ring_link_edit = s/if (!core_active || core_reset_seen) begin/if (!core_active) begin/
reset_bad_ring_link_expect = write answered done, word reads

# without its reset, DIODE_HALF keeps its random start and its last write, which the reset-value reads return
reset_bad_diode_half_file = $(call ship_file,rtl/spol/spol_regs.sv)
reset_bad_diode_half_edit = /diode_half <= 16.d16;/d
reset_bad_diode_half_expect = register 0002 at hop 0 reads

reset-tests-bad:
	@$(MAKE) --no-print-directory -j$(RESET_JOBS) -k $(RESET_BUILD)/$(reset_bad_run).pass \
	  $(foreach case,$(reset_bad_cases),$(RESET_BUILD)/bad/$(case).shown) \
	  $(foreach run,$(window_bad_runs),$(RESET_BUILD)/bad/$(run)_aim.shown)

$(RESET_BUILD)/bad/%.shown: SIM_THREADS = 1
$(RESET_BUILD)/bad/%.shown: $(RESET_BUILD)/models.f $$(SHIP_SOURCES) $$(RESET_BENCH) $(RESET_DIR)/reset.mk
	@mkdir -p $(RESET_BUILD)/bad/$*
	@sed -e '$(reset_bad_$*_edit)' $(reset_bad_$*_file) > $(RESET_BUILD)/bad/$*/$(notdir $(reset_bad_$*_file))
	@if cmp -s $(reset_bad_$*_file) $(RESET_BUILD)/bad/$*/$(notdir $(reset_bad_$*_file)); then \
	  echo "reset-tests-bad: the edit for $* changed nothing in $(reset_bad_$*_file)"; exit 1; fi
	@printf '%s\n' "-f $<" $(patsubst $(reset_bad_$*_file),$(RESET_BUILD)/bad/$*/$(notdir $(reset_bad_$*_file)), \
	  $(call ordered,$(SHIP_SOURCES))) $(RESET_BENCH) > $(RESET_BUILD)/bad/$*/files.f
	@log=$(RESET_BUILD)/bad/$*/reset.log; \
	if nice $(call sim_run,$(RESET_BUILD)/bad/$*/files.f,reset_tb,$(call reset_seed,$(reset_bad_run))) \
	  $(call reset_args,$(reset_bad_run)) > $$log 2>&1 && grep -q '^RESET PASS' $$log; then \
	  echo "reset-tests-bad: the bench passed with $* changed, which it must not"; exit 1; \
	elif grep -q '$(reset_bad_$*_expect)' $$log; then \
	  echo "reset-tests-bad: $* changed, the bench fails:"; grep -m 1 '$(reset_bad_$*_expect)' $$log; \
	  grep '^reset: [0-9]* errors\|^RESET' $$log; \
	else \
	  echo "reset-tests-bad: the bench failed with $* changed, but not on '$(reset_bad_$*_expect)', see $$log"; exit 1; \
	fi
	@touch $@

# resets aimed at the windows of a COEF or LEAK write edge and of the edge that loads
# the top node's held response, with the timing checks there made to damage what they guard
WINDOW_BENCH = $(call ship_file,$(RESET_DIR)/window_watch.sv) $(call ship_file,$(RESET_DIR)/window_tb.sv)

# name: seed, plusargs
window_runs = window_coef window_leak window_held
window_window_coef = 11 +memory=coef
window_window_leak = 12 +memory=leak
window_window_held = 13 +memory=held

window_seed = $(word 1,$(window_$(1)))

.PHONY: window-tests window-tests-bad
window-tests:
	@$(MAKE) --no-print-directory -j$(RESET_JOBS) -k $(foreach run,$(window_runs),$(RESET_BUILD)/$(run).pass)

$(RESET_BUILD)/window.f: $(RESET_BUILD)/models.f $(RESET_DIR)/reset.mk rtl/sources.mk FORCE
	@printf '%s\n' "-f $<" $(call ordered,$(SHIP_SOURCES)) $(WINDOW_BENCH) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(RESET_BUILD)/window_%.pass: SIM_THREADS = 1
$(RESET_BUILD)/window_%.pass: $(RESET_BUILD)/window.f $$(SHIP_SOURCES) $$(WINDOW_BENCH)
	@if ! nice $(call sim_run,$<,window_tb,$(call window_seed,window_$*)) \
	  $(call sim_random_start,$(call window_seed,window_$*),spol) $(wordlist 2,9,$(window_window_$*)) \
	  > $(@:.pass=.log) 2>&1; then \
	  grep -m 8 'ERROR\|^window: [0-9]* errors' $(@:.pass=.log); \
	  echo "reset window_$*: FAIL, see $(@:.pass=.log)"; exit 1; \
	elif ! grep -q '^WINDOW PASS' $(@:.pass=.log); then \
	  echo "reset window_$*: FAIL, the log ends without WINDOW PASS, see $(@:.pass=.log)"; exit 1; \
	fi
	@grep '^window: .*holds the\|^window: [0-9]* violations' $(@:.pass=.log) | sed 's/^window:/reset window_$*:/'
	@echo "reset window_$*: WINDOW PASS (seed $(call window_seed,window_$*))"
	@touch $@

# the window bench aimed one clk cycle late must report each of its resets as missed
window_bad_runs = window_coef window_held
window_bad_aim = +aim_error=8.0
window_bad_expect = the reset missed its window

window-tests-bad: $(foreach run,$(window_bad_runs),$(RESET_BUILD)/bad/$(run)_aim.shown)

$(RESET_BUILD)/bad/window_%_aim.shown: SIM_THREADS = 1
$(RESET_BUILD)/bad/window_%_aim.shown: $(RESET_BUILD)/window.f $$(SHIP_SOURCES) $$(WINDOW_BENCH)
	@mkdir -p $(@D)
	@log=$(@:.shown=.log); \
	nice $(call sim_run,$<,window_tb,$(call window_seed,window_$*)) \
	  $(call sim_random_start,$(call window_seed,window_$*),spol) $(wordlist 2,9,$(window_window_$*)) \
	  $(window_bad_aim) > $$log 2>&1; \
	misses=$$(grep -c '$(window_bad_expect)' $$log); \
	if grep -q '^WINDOW PASS' $$log; then \
	  echo "window-tests-bad: window_$* passed when aimed late, which it must not"; exit 1; \
	elif [ "$$misses" -ne $(if $(filter held,$*),1,3) ]; then \
	  echo "window-tests-bad: window_$* aimed late reported $$misses misses, see $$log"; exit 1; \
	else \
	  echo "window-tests-bad: window_$* aimed late reports $$misses misses:"; grep -m 1 '$(window_bad_expect)' $$log; \
	fi
	@touch $@
