# ----------------------------------------------------------------------------
# overlaps.mk : known miss of ECO 1's overlaps on revision 3.0
# ----------------------------------------------------------------------------

REV3_OVERLAPS_DIR     ?= $(REV3_DIR)/overlaps
REV3_OVERLAPS_MISS    := tests/cases/rev3_overlaps_miss.txt
REV3_OVERLAPS_REACHED := tests/cases/rev3_overlaps_reached.patch

.PHONY: rev3-overlaps-miss rev3-overlaps-miss-scripts

# ============================================================================
# Known miss
# ============================================================================
# The ring and update runs of rev3-overlaps, repeated in folders of their
# own. Each must print exactly the lines that the list gives, so that an
# overlap reached or a new bench error is seen as a change.
#
# Revision 2.0's file list and runs read their design and copy from these
# two variables. Both are private, so that the design file's own recipe
# keeps revision 2.0's values.
rev3-overlaps-miss rev3-overlaps-miss-scripts: private REV2_DESIGN_dpd_top = $(REV3_DESIGN_dpd_top)
rev3-overlaps-miss rev3-overlaps-miss-scripts: private REV2_SRC = $(REV3_SRC)

# judge_miss FOLDER TEST: FOLDER/TEST.printed against FOLDER/TEST.listed
define rev3_miss_function
judge_miss() { \
  awk -F'\t' -v test=$$2 '!/^#/ && $$1 == test { print $$2 }' $(REV3_OVERLAPS_MISS) | sort > $$1/$$2.listed; \
  { grep -E '^(BENCH |overlaps: |ERROR: )' $$1/$$2.log || true; } | sed -E 's/^ERROR: [^ ]+:[0-9]+: /ERROR: /' \
    | sort > $$1/$$2.printed; \
  test -s $$1/$$2.listed && test "$$(cat $$1/$$2.status)" = 1 && cmp -s $$1/$$2.listed $$1/$$2.printed; \
};
endef

rev3-overlaps-miss: $(REV3_DESIGN_dpd_top)
	@rm -rf $(REV3_OVERLAPS_DIR)/miss
	@mkdir -p $(REV3_OVERLAPS_DIR)/miss
	@$(rev2_overlap_files) > $(REV3_OVERLAPS_DIR)/miss/files.f
	$(call rev2_overlap_runs,$(REV3_OVERLAPS_DIR)/miss)
	@$(rev3_miss_function) \
	failed=0; \
	for test in ring update; do \
	  folder=$(REV3_OVERLAPS_DIR)/miss; \
	  if judge_miss $$folder $$test; then \
	    echo "rev3-overlaps-miss: $$test misses as listed; $$(grep -h '^overlaps: .* seen' $$folder/$$test.log | paste -sd ';' -)"; \
	  else \
	    echo "rev3-overlaps-miss: $$test differs from $(REV3_OVERLAPS_MISS) ($$folder/$$test.log)"; \
	    echo "  exit status $$(cat $$folder/$$test.status 2> /dev/null || echo missing), 1 expected"; \
	    diff $$folder/$$test.listed $$folder/$$test.printed | grep '^[<>]' | sed 's/^</  listed, not printed:/; s/^>/  printed, not listed:/' || true; \
	    failed=1; \
	  fi; \
	done; \
	test $$failed -eq 0

# ============================================================================
# Bad input
# ============================================================================
# With the streams of reports moved, both runs reach their overlap and pass
# as rev2-overlaps judges them. The list must then fail each run.
rev3-overlaps-miss-scripts: $(REV3_DESIGN_dpd_top)
	@rm -rf $(REV3_OVERLAPS_DIR)/reached
	@mkdir -p $(REV3_OVERLAPS_DIR)/reached/src
	@cp -r $(REV3_SRC)/tb $(REV3_OVERLAPS_DIR)/reached/src/
	@patch -p1 -d $(REV3_OVERLAPS_DIR)/reached/src --batch --forward --fuzz=0 --no-backup-if-mismatch --quiet \
	  < $(REV3_OVERLAPS_REACHED) || { echo "rev3-overlaps-miss-scripts: $(REV3_OVERLAPS_REACHED) does not apply"; exit 1; }
	@$(rev2_overlap_files) | sed 's|^$(REV3_SRC)/tb/|$(REV3_OVERLAPS_DIR)/reached/src/tb/|' \
	  > $(REV3_OVERLAPS_DIR)/reached/files.f
	$(call rev2_overlap_runs,$(REV3_OVERLAPS_DIR)/reached)
	@$(rev3_miss_function) \
	failed=0; \
	for test in ring update; do \
	  folder=$(REV3_OVERLAPS_DIR)/reached; log=$$folder/$$test.log; \
	  if judge_miss $$folder $$test; then \
	    echo "rev3-overlaps-miss-scripts: the $$test run matched the list with its overlap reached ($$log)"; failed=1; \
	  elif [ "$$(cat $$folder/$$test.status)" = 0 ] && grep -q 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log \
	       && ! grep -q '^ERROR' $$log && grep -qE '^overlaps: .* seen [1-9][0-9]* times' $$log; then \
	    echo "rev3-overlaps-miss-scripts: the $$test run differs from the list; $$(grep -h '^overlaps: .* seen' $$log | paste -sd ';' -)"; \
	  else \
	    echo "rev3-overlaps-miss-scripts: the $$test run did not reach its overlap and pass ($$log)"; failed=1; \
	  fi; \
	done; \
	test $$failed -eq 0
