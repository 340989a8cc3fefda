# ----------------------------------------------------------------------------
# gates.mk : four-state runs of revision 2.0 with the gate monitors
# ----------------------------------------------------------------------------

REV2_GATES_DIR              ?= $(REV2_DIR)/gates
REV2_GATE_MONITORS_dpd_lane := tb/dpd_lane_rev2_gates.sv
REV2_GATE_MONITORS_dpd_top  := tb/dpd_lane_rev2_gates.sv tb/dpd_top_rev2_gates.sv
REV2_GATE_EXPECTED          := tests/cases/rev2_gates_expected.tsv
REV2_OVERLAPS_DIR           ?= $(REV2_DIR)/overlaps
REV2_OVERLAPS_CASE          := tests/cases/eco1_overlaps_shifted.patch

.PHONY: rev2-gates rev2-gates-scripts rev2-gates-mutants rev2-overlaps rev2-overlaps-scripts

# $(call rev2_gate_files,LEVEL,SOURCE): the level's file list with the
# monitors, its sources taken from SOURCE in place of the patched copy
rev2_gate_files = { python3 scripts/design_list.py $(REV2_DESIGN_$(1)) files; \
                    printf '%s\n' $(addprefix $(REV2_SRC)/,$(SIM_MODELS)); \
                    python3 scripts/design_list.py $(REV2_DESIGN_$(1)) bench.files; \
                    printf '%s\n' $(REV2_GATE_MONITORS_$(1)); } \
                  | awk '!seen[$$0]++' | sed 's|^$(REV2_SRC)/|$(2)/|'

# run_gates LEVEL FILE_LIST PLUSARGS LOG: one run, which passes with BENCH
# PASS and a summary of checks without failures from each monitor
define rev2_gate_function
run_gates() { \
  design=$(REV2_DIR)/$$1.json; \
  period=$$(python3 scripts/design_list.py $$design clocks.0.period_ns); \
  bench_top=$$(python3 scripts/design_list.py $$design bench.top); \
  $(call sim_run,$$2,$$bench_top,$(SIM_SEED),$$3 +period_ns=$$period,$$4) || return 1; \
  grep -q 'BENCH PASS' $$4 && ! grep -q 'BENCH FAIL' $$4 || return 1; \
  for summary in lane $$(test $$1 = dpd_top && echo top); do \
    grep -qE "^$$summary gate monitor: .* [1-9][0-9]* checks, 0 failures" $$4 || return 1; \
  done; \
};
endef

# ============================================================================
# Benches with the monitors
# ============================================================================
# Every run of both benches on the RTL of revision 2.0, in four states
rev2-gates: $(addprefix rev2-gates-,$(LEVELS))
rev2-gates-%: $(REV2_DESIGN_dpd_top) FORCE
	@mkdir -p $(REV2_GATES_DIR)/$*
	@$(call rev2_gate_files,$*,$(REV2_SRC)) > $(REV2_GATES_DIR)/$*/files.f
	@$(rev2_gate_function) \
	failed=0; passed=0; index=0; \
	while read -r plusargs; do \
	  index=$$((index + 1)); log=$(REV2_GATES_DIR)/$*/run$$index.log; \
	  if run_gates $* $(REV2_GATES_DIR)/$*/files.f "$$plusargs" $$log; then \
	    passed=$$((passed + 1)); echo "rev2-gates $*: pass  $$plusargs"; \
	  else \
	    failed=$$((failed + 1)); echo "rev2-gates $*: FAIL  $$plusargs ($$log)"; \
	    grep -m 3 '^ERROR' $$log || true; \
	  fi; \
	  { grep -h 'gate monitor:' $$log || true; } | sed 's/^/  /'; \
	done < <(python3 scripts/design_list.py $(REV2_DESIGN_$*) bench.plusargs); \
	echo "rev2-gates $*: $$passed passed, $$failed failed"; \
	test $$failed -eq 0 -a $$passed -gt 0

# ============================================================================
# Bad inputs
# ============================================================================
# Each case is a deliberate change of the RTL, tests/cases/CASE.patch, put
# on a copy of the sources. Every line of the expected list names a run of a
# bench that must fail with a monitor error holding the given text.
#
# $(call rev2_gate_cases,PREFIX,TARGET): the cases whose names start so
define rev2_gate_cases
	@$(rev2_gate_function) \
	failed=0; cases=0; \
	while IFS=$$'\t' read -r case level test pattern; do \
	  folder=$(REV2_GATES_DIR)/cases/$$case; \
	  if [ ! -f $$folder/src.done ]; then \
	    cases=$$((cases + 1)); rm -rf $$folder; mkdir -p $$folder; cp -r $(REV2_SRC) $$folder/src; \
	    if ! patch -p1 -d $$folder/src --batch --forward --fuzz=0 --no-backup-if-mismatch --quiet \
	         < tests/cases/$$case.patch; then \
	      echo "$(2): tests/cases/$$case.patch does not apply"; failed=1; continue; \
	    fi; \
	    touch $$folder/src.done; \
	  fi; \
	  test -f $$folder/$$level.f || { python3 scripts/design_list.py $(REV2_DIR)/$$level.json files; \
	    printf '%s\n' $(addprefix $(REV2_SRC)/,$(SIM_MODELS)); \
	    python3 scripts/design_list.py $(REV2_DIR)/$$level.json bench.files; \
	    printf '%s\n' $$(test $$level = dpd_top && echo '$(REV2_GATE_MONITORS_dpd_top)' || echo '$(REV2_GATE_MONITORS_dpd_lane)'); } \
	    | awk '!seen[$$0]++' | sed "s|^$(REV2_SRC)/|$$folder/src/|" > $$folder/$$level.f; \
	  log=$$folder/$$level.$$test.log; \
	  test -f $$log || run_gates $$level $$folder/$$level.f "+test=$$test" $$log || true; \
	  if grep -q 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log && ! grep -q '^ERROR' $$log; then \
	    echo "$(2): $$case passed the $$level run $$test ($$log)"; failed=1; \
	  elif line=$$(awk -v text="gate $$pattern" '/^ERROR/ && index($$0, text) { print; exit }' $$log) \
	       && [ -n "$$line" ]; then \
	    echo "$(2): $$case fails the $$level run $$test: $${line#ERROR: * }"; \
	  else \
	    echo "$(2): $$case fails the $$level run $$test, but not on '$$pattern' ($$log)"; failed=1; \
	  fi; \
	done < <(grep -v '^#' $(REV2_GATE_EXPECTED) | awk -F'\t' '$$1 ~ /^$(1)/'); \
	rm -f $(REV2_GATES_DIR)/cases/*/src.done; \
	test $$cases -gt 0 || { echo "$(2): no case listed"; exit 1; }; \
	test $$failed -eq 0 && echo "$(2): $$cases cases, every expected monitor error seen"
endef

rev2-gates-scripts: $(REV2_DESIGN_dpd_top)
	$(call rev2_gate_cases,rev2_gate_,rev2-gates-scripts)

# Surviving mutants of a gate's enable from the sign-off draws
rev2-gates-mutants: $(REV2_DESIGN_dpd_top)
	$(call rev2_gate_cases,rev2_mutant_,rev2-gates-mutants)

# ============================================================================
# Overlaps of ECO 1
# ============================================================================
# ECO 1's overlap monitor on the RTL of revision 2.0: the ring and update
# runs must pass and count their own overlap at least once.
rev2_overlap_files = { python3 scripts/design_list.py $(REV2_DESIGN_dpd_top) files; \
                       printf '%s\n' $(addprefix $(REV2_SRC)/,$(SIM_MODELS)); \
                       python3 scripts/design_list.py $(REV2_DESIGN_dpd_top) bench.files; \
                       echo $(REV2_SRC)/$(ECO_OVERLAPS); } | awk '!seen[$$0]++'

# $(call rev2_overlap_runs,FOLDER): both runs; FOLDER/TEST.log and .status
define rev2_overlap_runs
	@period=$$(python3 scripts/design_list.py $(REV2_DESIGN_dpd_top) clocks.0.period_ns); \
	bench_top=$$(python3 scripts/design_list.py $(REV2_DESIGN_dpd_top) bench.top); \
	for test in ring update; do \
	  log=$(1)/$$test.log; \
	  if $(call sim_run,$(1)/files.f,$$bench_top,$(SIM_SEED),+test=$$test +period_ns=$$period,$$log); then \
	    echo 0 > $(1)/$$test.status; else echo $$? > $(1)/$$test.status; fi; \
	done
endef

rev2-overlaps: $(REV2_DESIGN_dpd_top)
	@rm -rf $(REV2_OVERLAPS_DIR)/plain
	@mkdir -p $(REV2_OVERLAPS_DIR)/plain
	@$(rev2_overlap_files) > $(REV2_OVERLAPS_DIR)/plain/files.f
	$(call rev2_overlap_runs,$(REV2_OVERLAPS_DIR)/plain)
	@failed=0; \
	for test in ring update; do \
	  log=$(REV2_OVERLAPS_DIR)/plain/$$test.log; \
	  count=$$(grep -cE "^overlaps: .* seen [1-9][0-9]* times" $$log || true); \
	  if [ $$(cat $(REV2_OVERLAPS_DIR)/plain/$$test.status) -eq 0 ] && grep -q 'BENCH PASS' $$log \
	     && ! grep -q 'BENCH FAIL' $$log && ! grep -q 'overlaps: no ' $$log && [ $$count -ge 1 ]; then \
	    echo "rev2-overlaps: $$test passed; $$(grep -h '^overlaps:' $$log | paste -sd ';' -)"; \
	  else \
	    echo "rev2-overlaps: $$test FAILED ($$log)"; failed=1; \
	  fi; \
	done; \
	test $$failed -eq 0

# The same judge must fail both runs when the monitor looks a cycle away
rev2-overlaps-scripts: $(REV2_DESIGN_dpd_top)
	@rm -rf $(REV2_OVERLAPS_DIR)/shifted
	@mkdir -p $(REV2_OVERLAPS_DIR)/shifted/src
	@cp -r $(REV2_SRC)/tb $(REV2_OVERLAPS_DIR)/shifted/src/
	@patch -p1 -d $(REV2_OVERLAPS_DIR)/shifted/src --batch --forward --fuzz=0 --no-backup-if-mismatch --quiet \
	  < $(REV2_OVERLAPS_CASE) || { echo "rev2-overlaps-scripts: $(REV2_OVERLAPS_CASE) does not apply"; exit 1; }
	@$(rev2_overlap_files) | sed 's|^$(REV2_SRC)/tb/|$(REV2_OVERLAPS_DIR)/shifted/src/tb/|' \
	  > $(REV2_OVERLAPS_DIR)/shifted/files.f
	$(call rev2_overlap_runs,$(REV2_OVERLAPS_DIR)/shifted)
	@failed=0; \
	for test in ring update; do \
	  log=$(REV2_OVERLAPS_DIR)/shifted/$$test.log; \
	  if [ $$(cat $(REV2_OVERLAPS_DIR)/shifted/$$test.status) -ne 0 ] \
	     && grep -q "overlaps: no .* in the $$test run" $$log; then \
	    echo "rev2-overlaps-scripts: $$(grep -m 1 -o "overlaps: no .* in the $$test run" $$log)"; \
	  else \
	    echo "rev2-overlaps-scripts: the $$test run did not fail on its count ($$log)"; failed=1; \
	  fi; \
	done; \
	test $$failed -eq 0
