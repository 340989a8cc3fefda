# ----------------------------------------------------------------------------
# overlaps.mk : ECO 1's overlaps on revision 3.0, missed and reached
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

# ============================================================================
# Own test
# ============================================================================
# tests/cases/rev3_overlaps_tb.sv reaches both overlaps at the grade's
# period, on the RTL and on the synthesized netlists of the top and the lane.
# The netlists are read as they stand and are never built here, so a missing
# one fails the run.
REV3_OWN_DIR       := $(REV3_OVERLAPS_DIR)/own
REV3_OWN_BENCH     := tests/cases/rev3_overlaps_tb.sv
REV3_OWN_TOP       := dpd_top_overlaps_tb
REV3_OWN_BIND      := tests/cases/rev3_overlaps_netlist_bind.sv
REV3_OWN_CASE      := tests/cases/rev3_overlaps_unhandled.patch
REV3_OWN_NETLISTS   = $(REV3_SYNTH)/dpd_lane/synth.v $(REV3_SYNTH)/dpd_top/synth.v
REV3_OWN_MACROS    := fakeregfile_64x64 fakeram_256x128 fakeram7_256x32
REV3_OWN_TIMEOUT_S := 600
REV3_OWN_CLEARS    := clear of TLM_SATURATED in the cycle of an event
REV3_OWN_READS     := ring read of the store in the engine's data cycle

.PHONY: rev3-overlaps-own rev3-overlaps-own-scripts

# $(call rev3_own_rtl_files,SOURCE): the grade's RTL and bench agents from
# SOURCE, ECO 1's monitor with its binds, and the test
rev3_own_rtl_files = { { python3 scripts/design_list.py $(REV3_DESIGN_dpd_top) files; \
                         printf '%s\n' $(addprefix $(REV3_SRC)/,$(SIM_MODELS)); \
                         python3 scripts/design_list.py $(REV3_DESIGN_dpd_top) bench.files | grep -v '/dpd_top_tb\.sv$$'; \
                         echo $(REV3_SRC)/$(ECO_OVERLAPS); } | awk '!seen[$$0]++' | sed 's|^$(REV3_SRC)/|$(1)/|'; \
                       echo $(REV3_OWN_BENCH); }

# Kit cells of both netlists, modelled by the scan shift check's generator.
# Every cell's state starts from a value of $random, the same in every run,
# because the reset handshakes of the clock crossings have no reset of their
# own. From an unknown start they leave it in the RTL's default branches,
# but never in gates.
define rev3_own_cells_script
import re
import sys
sys.path.insert(0, "scripts")
import scan_shift

out, macros, liberty, netlists = sys.argv[1], sys.argv[2].split(), sys.argv[3].split(), sys.argv[4:]
modules = {}
for path in netlists:
    modules.update(scan_shift.statements(scan_shift.read_text(path)))
masters = scan_shift.instance_masters(modules) - set(modules) - set(macros)
scan_shift.write_cell_models(masters, liberty, out)
with open(out) as stream:
    text = stream.read()
text = re.sub(r"^(  reg \w+);$", r"\1 = 1'($random);", text, flags=re.M)
with open(out, "w") as stream:
    stream.write("// every state starts from a value of $random\n" + text)
print(f"cells: {len(masters)} masters in {out}")
endef

rev3-overlaps-own: export REV3_OWN_CELLS_SCRIPT = $(value rev3_own_cells_script)

# $(call rev3_own_netlist_files,FOLDER): cells, macro models, both netlists,
# the bench agents, ECO 1's monitor without its binds, the bind and the test
rev3_own_netlist_files = echo $(1)/cells.sv; \
                         python3 scripts/design_list.py $(REV3_DESIGN_dpd_top) bench.files | grep '/models/'; \
                         printf '%s\n' $(REV3_OWN_NETLISTS); \
                         python3 scripts/design_list.py $(REV3_DESIGN_dpd_top) files | grep '/dpd_pkg\.sv$$'; \
                         python3 scripts/design_list.py $(REV3_DESIGN_dpd_top) bench.files \
                           | grep -v -e '/models/' -e '/dpd_top_tb\.sv$$'; \
                         printf '%s\n' $(1)/eco1_monitor.sv $(REV3_OWN_BIND) $(REV3_OWN_BENCH)

# run_own FOLDER: FOLDER/files.f run into FOLDER/run.log, with .status and
# .seconds beside it
define rev3_own_function
run_own() { \
  period=$$(python3 scripts/design_list.py $(REV3_DESIGN_dpd_top) clocks.0.period_ns); \
  start=$$(date +%s); \
  if timeout $(REV3_OWN_TIMEOUT_S) $(call sim_run,$$1/files.f,$(REV3_OWN_TOP),$(SIM_SEED),+period_ns=$$period,$$1/run.log); \
  then echo 0 > $$1/run.status; else echo $$? > $$1/run.status; fi; \
  echo $$(( $$(date +%s) - start )) > $$1/run.seconds; \
}; \
counts() { grep -h '^overlaps: .* seen' $$1 | sed 's/^overlaps: //' | paste -sd ';' - | sed 's/;/; /g'; }; \
seen() { grep -qE "^overlaps: $$2 seen [1-9][0-9]* times$$" $$1; };
endef

rev3-overlaps-own: $(REV3_DESIGN_dpd_top)
	@rm -rf $(REV3_OWN_DIR)/rtl $(REV3_OWN_DIR)/netlist
	@mkdir -p $(REV3_OWN_DIR)/rtl $(REV3_OWN_DIR)/netlist
	@$(call rev3_own_rtl_files,$(REV3_SRC)) > $(REV3_OWN_DIR)/rtl/files.f
	@$(rev3_own_function) \
	failed=0; prepared=1; \
	for netlist in $(REV3_OWN_NETLISTS); do \
	  test -f $$netlist || { echo "rev3-overlaps-own: $$netlist is missing (make synth-rev3)"; prepared=0; }; \
	done; \
	folder=$(REV3_OWN_DIR)/netlist; \
	if [ $$prepared -eq 1 ]; then \
	  sed -n '1,/^endmodule/p' $(REV3_SRC)/$(ECO_OVERLAPS) > $$folder/eco1_monitor.sv; \
	  grep -q '^module dpd_top_eco1_overlaps' $$folder/eco1_monitor.sv \
	    || { echo "rev3-overlaps-own: no monitor module in $(REV3_SRC)/$(ECO_OVERLAPS)"; prepared=0; }; \
	  python3 -c "$$REV3_OWN_CELLS_SCRIPT" $$folder/cells.sv "$(REV3_OWN_MACROS)" "$(SCAN_LIBERTY)" \
	    $(REV3_OWN_NETLISTS) > $$folder/cells.log 2>&1 \
	    || { cat $$folder/cells.log; echo "rev3-overlaps-own: no cell models"; prepared=0; }; \
	  { $(call rev3_own_netlist_files,$$folder); } > $$folder/files.f; \
	fi; \
	for run in rtl netlist; do \
	  folder=$(REV3_OWN_DIR)/$$run; log=$$folder/run.log; \
	  if [ $$run = netlist ] && [ $$prepared -eq 0 ]; then \
	    echo "rev3-overlaps-own: netlist FAILED, not run"; failed=1; continue; \
	  fi; \
	  run_own $$folder; \
	  if [ "$$(cat $$folder/run.status)" = 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log \
	     && ! grep -q '^ERROR' $$log && grep -qE '^scoreboard: [1-9][0-9]* checks, 0 errors$$' $$log \
	     && seen $$log "$(REV3_OWN_CLEARS)" && seen $$log "$(REV3_OWN_READS)"; then \
	    echo "rev3-overlaps-own: $$run passed in $$(cat $$folder/run.seconds) s; $$(grep -h '^scoreboard:' $$log); $$(counts $$log)"; \
	  else \
	    echo "rev3-overlaps-own: $$run FAILED, exit status $$(cat $$folder/run.status) ($$log)"; \
	    { grep -m 5 -E '^(ERROR|scoreboard:|overlaps:)' $$log || true; } | sed 's/^/  /'; \
	    failed=1; \
	  fi; \
	done; \
	test $$failed -eq 0

# With both overlaps mishandled in a copy of the RTL, the test must still
# count both and fail on the scoreboard alone: on the clears' sums and on
# TLM_SATURATED after the store reads, and on nothing else.
rev3-overlaps-own-scripts: $(REV3_DESIGN_dpd_top)
	@rm -rf $(REV3_OWN_DIR)/unhandled
	@mkdir -p $(REV3_OWN_DIR)/unhandled
	@cp -r $(REV3_SRC) $(REV3_OWN_DIR)/unhandled/src
	@patch -p1 -d $(REV3_OWN_DIR)/unhandled/src --batch --forward --fuzz=0 --no-backup-if-mismatch --quiet \
	  < $(REV3_OWN_CASE) || { echo "rev3-overlaps-own-scripts: $(REV3_OWN_CASE) does not apply"; exit 1; }
	@$(call rev3_own_rtl_files,$(REV3_OWN_DIR)/unhandled/src) > $(REV3_OWN_DIR)/unhandled/files.f
	@$(rev3_own_function) \
	folder=$(REV3_OWN_DIR)/unhandled; log=$$folder/run.log; \
	run_own $$folder; \
	clears=$$(grep -cE '^ERROR: .*: clears: round [0-9]+, [0-9]+ reads and the last one, TLM_SATURATED summed reads ' $$log || true); \
	reads=$$(grep -cE '^ERROR: .*: store: round [0-9]+, TLM_SATURATED reads ' $$log || true); \
	others=$$(grep '^ERROR' $$log | grep -cvE ': (clears: round [0-9]+, [0-9]+ reads and the last one, TLM_SATURATED summed|store: round [0-9]+, TLM_SATURATED) reads ' || true); \
	if [ "$$(cat $$folder/run.status)" != 0 ] && grep -q '^BENCH FAIL' $$log && ! grep -q '^BENCH PASS' $$log \
	   && seen $$log "$(REV3_OWN_CLEARS)" && seen $$log "$(REV3_OWN_READS)" \
	   && [ $$clears -gt 0 ] && [ $$reads -gt 0 ] && [ $$others -eq 0 ]; then \
	  echo "rev3-overlaps-own-scripts: $(REV3_OWN_CASE) fails the test; $$clears clear sums and $$reads store counts wrong; $$(counts $$log)"; \
	else \
	  echo "rev3-overlaps-own-scripts: $(REV3_OWN_CASE) did not fail as expected, exit status $$(cat $$folder/run.status) ($$log)"; \
	  echo "  $$clears clear sums and $$reads store counts wrong, $$others other errors"; \
	  exit 1; \
	fi
