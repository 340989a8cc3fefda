# ----------------------------------------------------------------------------
# eco.mk : patched copy, benches and proof of functional ECO 1
# ----------------------------------------------------------------------------

ECO_DIR          := $(BUILD)/eco1
ECO_SRC          := $(ECO_DIR)/src
ECO_DESIGN       := $(ECO_DIR)/dpd_top.json
ECO_PATCHES      := eco/rtl.patch eco/tb.patch eco/model.patch
ECO_COPIED       := rtl tb model designs
ECO_SPEC         := doc/specification.rst
ECO_SIM_DIR      := $(ECO_DIR)/sim
ECO_LEGACY_DIR   := $(ECO_DIR)/legacy
ECO_FORMAL_DIR   := $(ECO_DIR)/formal
ECO_DIFFERENCES  := tests/cases/eco1_legacy_differences.txt
FORMAL_TIMEOUT_S := 120

.PHONY: eco-src eco-sim eco-model eco-formal eco-formal-scripts eco-bench eco-legacy eco-legacy-scripts \
        eco-overlap-scripts

# ============================================================================
# Patched copy
# ============================================================================
# The copy is made again whenever a patch, a copied file or the generator
# changes, and a hunk that does not apply exactly stops it.
ECO_INPUTS        = $(ECO_PATCHES) $(ECO_SPEC) eco/eco_design.py \
                    $(shell find $(ECO_COPIED) -type f ! -name '*.pyc' | sort)

eco-src: $(ECO_DESIGN)

$(STAMPS)/eco1-src.sha256: FORCE
	@$(call content_stamp,$@,$(ECO_INPUTS),)

$(ECO_DESIGN): $(STAMPS)/eco1-src.sha256
	@rm -rf $@ $(ECO_SRC) $(ECO_SRC).new
	@mkdir -p $(ECO_SRC).new/doc
	@cp -r $(ECO_COPIED) $(ECO_SRC).new/
	@cp $(ECO_SPEC) $(ECO_SRC).new/doc/
	@for patch in $(ECO_PATCHES); do \
	  patch -p1 -d $(ECO_SRC).new --batch --forward --fuzz=0 --no-backup-if-mismatch --quiet < $$patch \
	    || { echo "eco: $$patch does not apply to release 1.0"; exit 1; }; \
	done
	@mv $(ECO_SRC).new $(ECO_SRC)
	@python3 eco/eco_design.py $(ECO_SRC)/designs/dpd_top.json $(ECO_SRC) > $@
	@echo "eco: patched copy in $(ECO_SRC), design description $@"

# ============================================================================
# Bench runs
# ============================================================================
# $(call eco_runs,FILE_LIST,PLUSARGS_DESIGN,OUT_DIR): one log per run, and
# OUT_DIR/runs.txt with the plusargs, log, exit code and seconds of each
define eco_runs
	period=$$(python3 scripts/design_list.py $(ECO_DESIGN) clocks.0.period_ns); \
	bench_top=$$(python3 scripts/design_list.py $(ECO_DESIGN) bench.top); \
	index=0; : > $(3)/runs.txt; \
	while read -r plusargs; do \
	  index=$$((index + 1)); log=$(3)/run$$index.log; \
	  start=$$(date +%s); \
	  if $(call sim_run,$(1),$$bench_top,$(SIM_SEED),$$plusargs +period_ns=$$period,$$log); then status=0; else status=$$?; fi; \
	  printf '%s\t%s\t%s\t%s\n' "$$plusargs" $$log $$status $$(( $$(date +%s) - start )) >> $(3)/runs.txt; \
	done < <(python3 scripts/design_list.py $(2) bench.plusargs)
endef

# The monitor of the overlaps is bound into the design, which the sign-off
# bench may not reach, so it joins the patched bench here only.
ECO_OVERLAPS     := tb/dpd_top_eco1_overlaps.sv
eco_sim_files     = { python3 scripts/design_list.py $(ECO_DESIGN) files; printf '%s\n' $(addprefix $(ECO_SRC)/,$(SIM_MODELS)); \
                      python3 scripts/design_list.py $(ECO_DESIGN) bench.files; echo $(ECO_SRC)/$(ECO_OVERLAPS); } | awk '!seen[$$0]++'

# The patched bench on the patched RTL, judged as the sim target judges
eco-sim: $(ECO_DESIGN)
	@mkdir -p $(ECO_SIM_DIR)
	@$(eco_sim_files) > $(ECO_SIM_DIR)/files.f
	@$(call eco_runs,$(ECO_SIM_DIR)/files.f,$(ECO_DESIGN),$(ECO_SIM_DIR))
	@passed=0; failed=0; \
	while IFS=$$'\t' read -r plusargs log status seconds; do \
	  if [ $$status -eq 0 ] && grep -q 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	    passed=$$((passed + 1)); echo "eco-sim: pass  $$plusargs ($$seconds s)"; \
	  else \
	    failed=$$((failed + 1)); echo "eco-sim: FAIL  $$plusargs ($$log)"; \
	  fi; \
	done < $(ECO_SIM_DIR)/runs.txt; \
	echo "eco-sim: $$passed passed, $$failed failed"; \
	test $$failed -eq 0 -a $$passed -gt 0

# The release 1.0 bench on the patched RTL. Its runs must print exactly the
# errors that the committed list names, and pass where it names none.
$(ECO_LEGACY_DIR)/runs.txt: $(ECO_DESIGN) FORCE
	@mkdir -p $(ECO_LEGACY_DIR)
	@{ python3 scripts/design_list.py $(ECO_DESIGN) files; printf '%s\n' $(SIM_MODELS); \
	   python3 scripts/design_list.py designs/dpd_top.json bench.files; } | awk '!seen[$$0]++' > $(ECO_LEGACY_DIR)/files.f
	@$(call eco_runs,$(ECO_LEGACY_DIR)/files.f,designs/dpd_top.json,$(ECO_LEGACY_DIR))

eco-legacy: $(ECO_LEGACY_DIR)/runs.txt
	@python3 eco/legacy_check.py $(ECO_DIFFERENCES) $<

# The judge must fail on a difference that the list lacks and on a listed
# one that did not happen.
eco-legacy-scripts: $(ECO_LEGACY_DIR)/runs.txt
	@sed '0,/^test=/{/^test=/d}' $(ECO_DIFFERENCES) > $(ECO_LEGACY_DIR)/unlisted.txt
	@if python3 eco/legacy_check.py $(ECO_LEGACY_DIR)/unlisted.txt $< > $(ECO_LEGACY_DIR)/unlisted.log; then \
	  echo "eco-legacy-scripts: legacy_check.py passed a difference that is not listed"; exit 1; fi
	@grep -q 'FAIL: .*not listed' $(ECO_LEGACY_DIR)/unlisted.log
	@{ cat $(ECO_DIFFERENCES); printf 'test=update\tring: register 0006 reads 00000001, expected 00000000 (mask ffffffff)\n'; } \
	  > $(ECO_LEGACY_DIR)/extra.txt
	@if python3 eco/legacy_check.py $(ECO_LEGACY_DIR)/extra.txt $< > $(ECO_LEGACY_DIR)/extra.log; then \
	  echo "eco-legacy-scripts: legacy_check.py passed a listed difference that did not happen"; exit 1; fi
	@grep -q 'FAIL: .*did not happen' $(ECO_LEGACY_DIR)/extra.log
	@echo "eco-legacy-scripts: legacy_check.py failed on both bad lists"

# The ring and update runs must each fail on the deliberate test change that
# moves their overlap a cycle away. The bench itself must pass and the
# monitor must name the run's overlap, so that the count alone fails it.
ECO_OVERLAP_DIR  := $(ECO_DIR)/overlaps
ECO_OVERLAP_CASE := tests/cases/eco1_overlaps_shifted.patch

eco-overlap-scripts: $(ECO_DESIGN)
	@rm -rf $(ECO_OVERLAP_DIR)
	@mkdir -p $(ECO_OVERLAP_DIR)/src
	@cp -r $(ECO_SRC)/tb $(ECO_OVERLAP_DIR)/src/
	@patch -p1 -d $(ECO_OVERLAP_DIR)/src --batch --forward --fuzz=0 --no-backup-if-mismatch --quiet < $(ECO_OVERLAP_CASE) \
	  || { echo "eco-overlap-scripts: $(ECO_OVERLAP_CASE) does not apply to the patched bench"; exit 1; }
	@$(eco_sim_files) | sed 's|^$(ECO_SRC)/tb/|$(ECO_OVERLAP_DIR)/src/tb/|' > $(ECO_OVERLAP_DIR)/files.f
	@period=$$(python3 scripts/design_list.py $(ECO_DESIGN) clocks.0.period_ns); \
	bench_top=$$(python3 scripts/design_list.py $(ECO_DESIGN) bench.top); \
	failed=0; \
	for test in ring update; do \
	  log=$(ECO_OVERLAP_DIR)/$$test.log; \
	  if $(call sim_run,$(ECO_OVERLAP_DIR)/files.f,$$bench_top,$(SIM_SEED),+test=$$test +period_ns=$$period,$$log) \
	     && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "eco-overlap-scripts: the $$test run passed with its overlap a cycle away"; failed=1; \
	  elif grep -q 'BENCH PASS' $$log && [ $$(grep -c 'overlaps: no ' $$log) -eq 1 ] \
	       && grep -q "overlaps: no .* in the $$test run" $$log; then \
	    echo "eco-overlap-scripts: $$(grep -o "overlaps: no .* in the $$test run" $$log)"; \
	  else \
	    echo "eco-overlap-scripts: the $$test run failed for another reason ($$log)"; failed=1; \
	  fi; \
	done; \
	test $$failed -eq 0
	@echo "eco-overlap-scripts: both overlap runs failed on their count"

# Unit tests of the patched reference model
eco-model: $(ECO_DESIGN)
	@python3 $(ECO_SRC)/model/test_dpd_model.py

# ============================================================================
# Proof of the counter
# ============================================================================
# About 393,000 cycles of reports bring the count to all ones, far beyond
# any bench run, so the hold is proved instead. The proof runs in a folder
# of its own that holds its two RTL files.
ECO_FORMAL_FILES := eco/formal/saturated_count.sby eco/formal/saturated_check.sv

# $(call formal_run,DIR): the proof in DIR; log DIR/sby.log
formal_run       = cp $(ECO_FORMAL_FILES) $(1)/ && \
                   (cd $(1) && timeout $(FORMAL_TIMEOUT_S) sby -f saturated_count.sby > sby.log 2>&1)

eco-formal: $(ECO_DESIGN)
	@rm -rf $(ECO_FORMAL_DIR)/proof
	@mkdir -p $(ECO_FORMAL_DIR)/proof
	@cp $(ECO_SRC)/rtl/dpd_pkg.sv $(ECO_SRC)/rtl/dpd_regs.sv $(ECO_FORMAL_DIR)/proof/
	@if $(call formal_run,$(ECO_FORMAL_DIR)/proof) && grep -q 'DONE (PASS' $(ECO_FORMAL_DIR)/proof/sby.log; then \
	  echo "eco-formal: saturated_count proved"; \
	else \
	  grep -E 'summary|DONE|ERROR' $(ECO_FORMAL_DIR)/proof/sby.log | tail -8; \
	  echo "eco-formal: saturated_count not proved ($(ECO_FORMAL_DIR)/proof/sby.log)"; exit 1; \
	fi

# The proof must fail on a counter that wraps at all ones
eco-formal-scripts: $(ECO_DESIGN)
	@rm -rf $(ECO_FORMAL_DIR)/wrap
	@mkdir -p $(ECO_FORMAL_DIR)/wrap
	@cp $(ECO_SRC)/rtl/dpd_pkg.sv $(ECO_SRC)/rtl/dpd_regs.sv $(ECO_FORMAL_DIR)/wrap/
	@patch --batch --fuzz=0 --quiet $(ECO_FORMAL_DIR)/wrap/dpd_regs.sv < tests/cases/eco1_saturated_wrap.patch
	@if $(call formal_run,$(ECO_FORMAL_DIR)/wrap); then \
	  echo "eco-formal-scripts: saturated_count proved a counter that wraps"; exit 1; fi
	@grep -q 'DONE (FAIL' $(ECO_FORMAL_DIR)/wrap/sby.log
	@grep -q 'failed assertion .*holds_at_all_ones' $(ECO_FORMAL_DIR)/wrap/sby.log
	@echo "eco-formal-scripts: saturated_count failed on the wrapping counter"

# ============================================================================
# Sign-off bench
# ============================================================================
eco-bench: $(ECO_DESIGN)
	$(SIGNOFF) run signoff/dpd_top_eco1.toml --only $(BENCH_CHECKS) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff-bench/dpd_top_eco1
