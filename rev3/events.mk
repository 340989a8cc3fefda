# ----------------------------------------------------------------------------
# events.mk : lane events of revision 3.0 at the top's ports
# ----------------------------------------------------------------------------

REV3_EVENTS_DIR       ?= $(REV3_DIR)/events
REV3_EVENTS_BENCH     := tb/dpd_top_events_tb.sv
REV3_EVENTS_TOP       := dpd_top_events_tb
REV3_EVENTS_CASE      := tests/cases/rev3_events_unmended.patch
REV3_EVENTS_MUTANT    := tests/cases/rev3_mutant_refused_age_stuck.patch
REV3_EVENTS_TIMEOUT_S := 300

# Each fault test fails on the RTL of revision 3.0 as released, and each
# control passes there too.
REV3_EVENTS_FAULTS    := stray_5 stray_6 stray_7 second_6 second_7 second_8 blend_5 blend_6 blend_7 disable
REV3_EVENTS_CONTROLS  := stray_3 stray_4 stray_8 second_5 second_9 blend_4 blend_8 disable_tag
REV3_EVENTS_TESTS     := $(REV3_EVENTS_FAULTS) $(REV3_EVENTS_CONTROLS)

.PHONY: rev3-events rev3-events-scripts

# $(call rev3_events_files,SOURCE): the grade's RTL and bench agents from
# SOURCE, and the test
rev3_events_files = { { python3 scripts/design_list.py $(REV3_DESIGN_dpd_top) files; \
                        printf '%s\n' $(addprefix $(REV3_SRC)/,$(SIM_MODELS)); \
                        python3 scripts/design_list.py $(REV3_DESIGN_dpd_top) bench.files | grep -v '/dpd_top_tb\.sv$$'; } \
                      | awk '!seen[$$0]++' | sed 's|^$(REV3_SRC)/|$(1)/|'; \
                      echo $(REV3_EVENTS_BENCH); }

# run_events FOLDER [TESTS]: every test, or those given, from FOLDER/files.f
# into FOLDER/TEST.log,
# with .status and .seconds beside it. passed FOLDER TEST: the run ended
# cleanly with BENCH PASS and its own lines of what was checked.
define rev3_events_function
run_events() { \
  period=$$(python3 scripts/design_list.py $(REV3_DESIGN_dpd_top) clocks.0.period_ns); \
  for test in $${2:-$(REV3_EVENTS_TESTS)}; do \
    start=$$(date +%s); \
    if [ -z "$$period" ]; then \
      echo "no clk_dsp period in $(REV3_DESIGN_dpd_top)" > $$1/$$test.log; echo 1 > $$1/$$test.status; \
    elif timeout $(REV3_EVENTS_TIMEOUT_S) $(call sim_run,$$1/files.f,$(REV3_EVENTS_TOP),$(SIM_SEED),+test=$$test +period_ns=$$period,$$1/$$test.log); \
    then echo 0 > $$1/$$test.status; else echo $$? > $$1/$$test.status; fi; \
    echo $$(( $$(date +%s) - start )) > $$1/$$test.seconds; \
  done; \
}; \
passed() { \
  [ "$$(cat $$1/$$2.status)" = 0 ] && grep -q '^BENCH PASS' $$1/$$2.log && ! grep -q 'BENCH FAIL' $$1/$$2.log \
    && ! grep -q '^ERROR' $$1/$$2.log && grep -q "^events: $$2: " $$1/$$2.log; \
};
endef

# ============================================================================
# Tests
# ============================================================================
rev3-events: $(REV3_DESIGN_dpd_top)
	@rm -rf $(REV3_EVENTS_DIR)/plain
	@mkdir -p $(REV3_EVENTS_DIR)/plain
	@$(call rev3_events_files,$(REV3_SRC)) > $(REV3_EVENTS_DIR)/plain/files.f
	@$(rev3_events_function) \
	folder=$(REV3_EVENTS_DIR)/plain; failed=0; \
	run_events $$folder; \
	for test in $(REV3_EVENTS_TESTS); do \
	  if passed $$folder $$test; then \
	    echo "rev3-events: $$test passed in $$(cat $$folder/$$test.seconds) s"; \
	  else \
	    echo "rev3-events: $$test FAILED, exit status $$(cat $$folder/$$test.status) ($$folder/$$test.log)"; \
	    { grep -m 5 -E '^(ERROR|BENCH)' $$folder/$$test.log || true; } | sed -E 's/^ERROR: [^ ]+:[0-9]+: /  ERROR: /'; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "rev3-events: $$(( $(words $(REV3_EVENTS_TESTS)) - failed )) passed, $$failed failed"; \
	test $$failed -eq 0

# ============================================================================
# Bad input
# ============================================================================
# The case takes the RTL back to revision 3.0 as released, before the mends
# of the refusal at a fetch start and of the lane disable. It was written
# with diff -ruN from the mended copy's rtl/ to the released one's.
#
# Every fault test must fail with exactly its listed errors, given as
# extended regular expressions after "TEST: ", and every control must
# still pass.
define rev3_events_reasons
stray_5 stray_6 stray_7	LANE_COUNT reads 1 accepted and 2 refused tags, expected 2 and 1
stray_5 stray_6 stray_7	LANE_STATUS reads refused beam 3 and ready 1, expected 2 and 1
stray_5 stray_6 stray_7	([0-9]+) of \1 slots from t\+405 on differ from entry 3's set and \1 of them match entry 0's set, the first at t\+405: .*
second_6 second_7 second_8	LANE_COUNT reads 1 accepted and 3 refused tags, expected 2 and 2
second_6 second_7 second_8	LANE_STATUS reads refused beam 1 and ready 1, expected 0 and 1
second_6 second_7 second_8	([0-9]+) of \1 slots from t\+700 on differ from entry 1's set and \1 of them match entry 0's set, the first at t\+700: .*
blend_5 blend_6 blend_7	LANE_COUNT reads 2 accepted and 2 refused tags, expected 3 and 1
blend_5 blend_6 blend_7	LANE_STATUS reads refused beam 0 and ready 1, expected 3 and 1
blend_5 blend_6 blend_7	([0-9]+) of \1 slots from t\+720 on differ from entry 0's set and \1 of them match entry 1's set, the first at t\+720: .*
disable	lane 4: slot D-2 \(edge [0-9]+\) leaves as zero, expected [0-9a-f]{8}; 1 of [0-9]+ slots up to D-2 differ
disable	lane 5: slot D-2 \(edge [0-9]+\) leaves as zero, expected [0-9a-f]{8}; 1 of [0-9]+ slots up to D-2 differ
disable	lane 6: slot D-2 \(edge [0-9]+\) leaves as zero, expected [0-9a-f]{8}; 1 of [0-9]+ slots up to D-2 differ
disable	lane 7: slot D-2 \(edge [0-9]+\) leaves as zero, expected [0-9a-f]{8}; 1 of [0-9]+ slots up to D-2 differ
endef

rev3-events-scripts: export REV3_EVENTS_REASONS = $(value rev3_events_reasons)

# as_listed FOLDER TEST: each listed error printed, and nothing else
define rev3_events_listed_function
as_listed() { \
  printf '%s\n' "$$REV3_EVENTS_REASONS" | awk -F'\t' -v test=$$2 \
    '{ count = split($$1, tests, " "); for (n = 1; n <= count; n++) if (tests[n] == test) print $$2 }' \
    > $$1/$$2.listed; \
  { grep '^ERROR' $$1/$$2.log || true; } | sed -E 's/^ERROR: [^ ]+:[0-9]+: [0-9.]+: //' > $$1/$$2.printed; \
  : > $$1/$$2.unmatched; \
  while IFS= read -r reason; do \
    grep -qE "^$$2: $$reason$$" $$1/$$2.printed || echo "listed, not printed: $$reason" >> $$1/$$2.unmatched; \
  done < $$1/$$2.listed; \
  while IFS= read -r line; do \
    matched=0; \
    while IFS= read -r reason; do \
      grep -qE "^$$2: $$reason$$" <<< "$$line" && matched=1; \
    done < $$1/$$2.listed; \
    [ $$matched = 1 ] || echo "printed, not listed: $$line" >> $$1/$$2.unmatched; \
  done < $$1/$$2.printed; \
  test -s $$1/$$2.listed && test -s $$1/$$2.printed && ! test -s $$1/$$2.unmatched \
    && [ "$$(cat $$1/$$2.status)" != 0 ] && grep -q '^BENCH FAIL' $$1/$$2.log && ! grep -q 'BENCH PASS' $$1/$$2.log; \
};
endef

rev3-events-scripts: $(REV3_DESIGN_dpd_top)
	@rm -rf $(REV3_EVENTS_DIR)/unmended
	@mkdir -p $(REV3_EVENTS_DIR)/unmended
	@cp -r $(REV3_SRC) $(REV3_EVENTS_DIR)/unmended/src
	@patch -p1 -d $(REV3_EVENTS_DIR)/unmended/src --batch --forward --fuzz=0 --no-backup-if-mismatch --quiet \
	  < $(REV3_EVENTS_CASE) || { echo "rev3-events-scripts: $(REV3_EVENTS_CASE) does not apply"; exit 1; }
	@$(call rev3_events_files,$(REV3_EVENTS_DIR)/unmended/src) > $(REV3_EVENTS_DIR)/unmended/files.f
	@$(rev3_events_function) $(rev3_events_listed_function) \
	folder=$(REV3_EVENTS_DIR)/unmended; failed=0; \
	run_events $$folder; \
	for test in $(REV3_EVENTS_FAULTS); do \
	  if as_listed $$folder $$test; then \
	    echo "rev3-events-scripts: $$test fails as listed in $$(cat $$folder/$$test.seconds) s; $$(head -1 $$folder/$$test.printed)"; \
	  else \
	    echo "rev3-events-scripts: $$test did not fail as listed, exit status $$(cat $$folder/$$test.status) ($$folder/$$test.log)"; \
	    sed 's/^/  /' $$folder/$$test.unmatched; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	for test in $(REV3_EVENTS_CONTROLS); do \
	  if passed $$folder $$test; then \
	    echo "rev3-events-scripts: control $$test passed in $$(cat $$folder/$$test.seconds) s"; \
	  else \
	    echo "rev3-events-scripts: control $$test FAILED, exit status $$(cat $$folder/$$test.status) ($$folder/$$test.log)"; \
	    { grep -m 5 -E '^(ERROR|BENCH)' $$folder/$$test.log || true; } | sed -E 's/^ERROR: [^ ]+:[0-9]+: /  ERROR: /'; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "rev3-events-scripts: $$(( $(words $(REV3_EVENTS_TESTS)) - failed )) as expected, $$failed not"; \
	test $$failed -eq 0

# The lane sign-off draw leaves the kernel switch's recent refusals stuck
# at 0 alive, since the lane bench never crosses a refusal with a load.
# Every refusal test here must fail on it.
REV3_EVENTS_CROSSING  := $(filter-out disable,$(REV3_EVENTS_FAULTS))

.PHONY: rev3-events-mutant
rev3-events-mutant: $(REV3_DESIGN_dpd_top)
	@rm -rf $(REV3_EVENTS_DIR)/mutant
	@mkdir -p $(REV3_EVENTS_DIR)/mutant
	@cp -r $(REV3_SRC) $(REV3_EVENTS_DIR)/mutant/src
	@patch -p1 -d $(REV3_EVENTS_DIR)/mutant/src --batch --forward --fuzz=0 --no-backup-if-mismatch --quiet \
	  < $(REV3_EVENTS_MUTANT) || { echo "rev3-events-mutant: $(REV3_EVENTS_MUTANT) does not apply"; exit 1; }
	@$(call rev3_events_files,$(REV3_EVENTS_DIR)/mutant/src) > $(REV3_EVENTS_DIR)/mutant/files.f
	@$(rev3_events_function) \
	folder=$(REV3_EVENTS_DIR)/mutant; failed=0; \
	run_events $$folder "$(REV3_EVENTS_CROSSING)"; \
	for test in $(REV3_EVENTS_CROSSING); do \
	  if [ "$$(cat $$folder/$$test.status)" != 0 ] && grep -q '^BENCH FAIL' $$folder/$$test.log \
	     && grep -q '^ERROR' $$folder/$$test.log; then \
	    echo "rev3-events-mutant: $$test fails; $$(grep -m 1 '^ERROR' $$folder/$$test.log | sed -E 's/^ERROR: [^ ]+:[0-9]+: [0-9.]+: //')"; \
	  else \
	    echo "rev3-events-mutant: $$test does not fail on the mutant ($$folder/$$test.log)"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	test $$failed -eq 0

