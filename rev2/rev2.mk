# ----------------------------------------------------------------------------
# rev2.mk : patched copy, synthesis and benches of revision 2.0
# ----------------------------------------------------------------------------

REV2_DIR         := $(BUILD)/rev2
REV2_SRC         := $(REV2_DIR)/src
REV2_BASE        := $(REV2_DIR)/base
REV2_EDIT        := $(REV2_DIR)/edit
REV2_PATCH       := rev2/rtl.patch
REV2_EDITED      := rtl designs
REV2_DESIGN_dpd_lane := $(REV2_DIR)/dpd_lane.json
REV2_DESIGN_dpd_top  := $(REV2_DIR)/dpd_top.json
REV2_SYNTH       := $(REV2_DIR)/synth
REV2_LAYOUT_dpd_lane := $(BUILD)/dpd_lane_rev2
REV2_LAYOUT_dpd_top  := $(BUILD)/dpd_top_rev2
REV2_LANE_LIBERTY    := $(REV2_LAYOUT_dpd_lane)/dpd_lane_slow.lib

.PHONY: rev2-src rev2-edit rev2-patch synth-rev2 rev2-sim rev2-bench

# ============================================================================
# Patched copy
# ============================================================================
# ECO 1's patches make revision 1.1, and revision 2.0's own patch follows.
# The copy of revision 1.1 stays beside it as the base of rev2-patch.
REV2_INPUTS       = $(ECO_INPUTS) $(REV2_PATCH)

rev2-src: $(REV2_DESIGN_dpd_top)

$(STAMPS)/rev2-src.sha256: FORCE
	@$(call content_stamp,$@,$(REV2_INPUTS),)

$(REV2_DESIGN_dpd_top): $(STAMPS)/rev2-src.sha256
	@rm -rf $(REV2_DESIGN_dpd_lane) $@ $(REV2_SRC) $(REV2_SRC).new $(REV2_BASE)
	@mkdir -p $(REV2_SRC).new/doc
	@cp -r $(ECO_COPIED) $(REV2_SRC).new/
	@cp $(ECO_SPEC) $(REV2_SRC).new/doc/
	@for patch in $(ECO_PATCHES); do \
	  patch -p1 -d $(REV2_SRC).new --batch --forward --fuzz=0 --no-backup-if-mismatch --quiet < $$patch \
	    || { echo "rev2: $$patch does not apply to release 1.0"; exit 1; }; \
	done
	@cp -r $(REV2_SRC).new $(REV2_BASE)
	@patch -p1 -d $(REV2_SRC).new --batch --forward --fuzz=0 --no-backup-if-mismatch --quiet < $(REV2_PATCH) \
	  || { echo "rev2: $(REV2_PATCH) does not apply to revision 1.1"; exit 1; }
	@mv $(REV2_SRC).new $(REV2_SRC)
	@python3 eco/eco_design.py $(REV2_SRC)/designs/dpd_lane.json $(REV2_SRC) > $(REV2_DESIGN_dpd_lane)
	@python3 eco/eco_design.py $(REV2_SRC)/designs/dpd_top.json $(REV2_SRC) > $@
	@echo "rev2: patched copy in $(REV2_SRC), design descriptions in $(REV2_DIR)"

$(REV2_DESIGN_dpd_lane): $(REV2_DESIGN_dpd_top) ;

# ============================================================================
# Changing the RTL
# ============================================================================
# rev2-edit makes a working copy once and never overwrites it. After edits
# there, rev2-patch writes the patch again from the difference to revision
# 1.1, and rev2-src then rebuilds the copy that every other step reads.
rev2-edit: $(REV2_DESIGN_dpd_top)
	@if [ -d $(REV2_EDIT) ]; then \
	  echo "rev2: $(REV2_EDIT) exists and is kept"; \
	else \
	  cp -r $(REV2_SRC) $(REV2_EDIT); echo "rev2: edit the RTL in $(REV2_EDIT), then make rev2-patch"; \
	fi

rev2-patch: $(REV2_DESIGN_dpd_top)
	@test -d $(REV2_EDIT) || { echo "rev2: no working copy, make rev2-edit first"; exit 1; }
	@cd $(REV2_DIR) && for folder in $(REV2_EDITED); do \
	  diff -ruN base/$$folder edit/$$folder || test $$? -eq 1; \
	done | sed -E 's/^((---|\+\+\+) [^\t]*)\t.*$$/\1/' > $(CURDIR)/$(REV2_PATCH).new
	@mv $(REV2_PATCH).new $(REV2_PATCH)
	@echo "rev2: $(REV2_PATCH) written, $$(grep -c '^+++ ' $(REV2_PATCH)) files changed"

# ============================================================================
# Synthesis
# ============================================================================
# The top reads the lane of revision 2.0 through its slow view.
REV2_RTL_dpd_lane = $(addprefix $(REV2_SRC)/,$(RTL_dpd_lane))
REV2_RTL_dpd_top  = $(addprefix $(REV2_SRC)/,$(RTL_dpd_top))

synth-rev2: $(REV2_SYNTH)/dpd_lane/synth.v $(REV2_SYNTH)/dpd_top/synth.v

$(STAMPS)/synth-rev2-dpd_top.sha256 $(REV2_SYNTH)/dpd_top/synth.v: LANE_LIBERTY = $(REV2_LANE_LIBERTY)
$(STAMPS)/synth-rev2-dpd_top.sha256: $(REV2_LANE_LIBERTY)

$(STAMPS)/synth-rev2-%.sha256: $(REV2_DESIGN_dpd_top) FORCE
	@$(call content_stamp,$@,$(REV2_RTL_$*) $(SDC_$*) $(SYNTH_SCRIPTS) $(SYNTH_MACRO_LIBS_$*),$(call synth_settings,$*))

$(REV2_SYNTH)/%/synth.v: $(STAMPS)/synth-rev2-%.sha256
	@echo "synthesis of $* of revision 2.0"
	@rm -rf $(REV2_SYNTH)/$*/stages
	@$(call synth_run,$*,$(SDC_$*),$(REV2_RTL_$*),$(REV2_SYNTH)/$*)
	@python3 scripts/cell_report.py $@ --top $* --limits signoff/$*.limits.toml \
	  --macros $(sort $(MACROS_dpd_top) $(MACROS_dpd_lane)) --slvt-max-pct $(SLVT_MAX_PCT) || true

# ============================================================================
# Benches
# ============================================================================
# The bench of revision 1.1 on the RTL of revision 2.0, judged as the sim
# target judges
rev2-sim: $(addprefix rev2-sim-,$(LEVELS))
rev2-sim-%: $(REV2_DESIGN_dpd_top) FORCE
	@mkdir -p $(REV2_DIR)/sim/$*
	@{ python3 scripts/design_list.py $(REV2_DESIGN_$*) files; printf '%s\n' $(addprefix $(REV2_SRC)/,$(SIM_MODELS)); \
	   python3 scripts/design_list.py $(REV2_DESIGN_$*) bench.files; } | awk '!seen[$$0]++' > $(REV2_DIR)/sim/$*/files.f
	@period=$$(python3 scripts/design_list.py $(REV2_DESIGN_$*) clocks.0.period_ns); \
	bench_top=$$(python3 scripts/design_list.py $(REV2_DESIGN_$*) bench.top); \
	failed=0; passed=0; index=0; \
	while read -r plusargs; do \
	  index=$$((index + 1)); log=$(REV2_DIR)/sim/$*/run$$index.log; \
	  if $(call sim_run,$(REV2_DIR)/sim/$*/files.f,$$bench_top,$(SIM_SEED),$$plusargs +period_ns=$$period,$$log) \
	     && grep -q 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	    passed=$$((passed + 1)); echo "rev2-sim $*: pass  $$plusargs"; \
	  else \
	    failed=$$((failed + 1)); echo "rev2-sim $*: FAIL  $$plusargs ($$log)"; \
	  fi; \
	done < <(python3 scripts/design_list.py $(REV2_DESIGN_$*) bench.plusargs); \
	echo "rev2-sim $*: $$passed passed, $$failed failed"; \
	test $$failed -eq 0 -a $$passed -gt 0

rev2-bench: $(addprefix rev2-bench-,$(LEVELS))
rev2-bench-%: $(REV2_DESIGN_dpd_top) FORCE
	$(SIGNOFF) run signoff/$*_rev2.toml --only $(BENCH_CHECKS) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff-bench/$*_rev2

# ============================================================================
# Layout
# ============================================================================
# A stage of revision 2.0 runs its own script where flow/LEVEL_rev2 has one,
# and else the release's script, pointed at revision 2.0's netlist, lane
# and build folder.
REV2_LAYOUT_ENV_dpd_lane = LAYOUT_BUILD=$(REV2_LAYOUT_dpd_lane) LAYOUT_NETLIST=$(REV2_SYNTH)/dpd_lane/synth.v
REV2_LAYOUT_ENV_dpd_top  = LAYOUT_BUILD=$(REV2_LAYOUT_dpd_top) LAYOUT_NETLIST=$(REV2_SYNTH)/dpd_top/synth.v \
                           LAYOUT_LANE=$(REV2_LAYOUT_dpd_lane)
rev2_script      = $(or $(wildcard flow/$(1)_rev2/$(2).tcl),flow/$(1)/$(2).tcl)

# $(call rev2_stage,LEVEL,STAGE,INPUTS)
define rev2_stage
$(STAMPS)/layout-$(1)_rev2-$(2).sha256: $(call rev2_script,$(1),$(2)) $(wildcard flow/$(1)_rev2/setup.tcl) flow/$(1)/setup.tcl $(LAYOUT_LIBRARY) $(3) $$(REV2_LAYOUT_INPUTS_$(1)) FORCE
	@$$(call content_stamp,$$@,$(call rev2_script,$(1),$(2)) $(wildcard flow/$(1)_rev2/setup.tcl) flow/$(1)/setup.tcl $(LAYOUT_LIBRARY) $(3) $$(REV2_LAYOUT_INPUTS_$(1)),$(PNR_THREADS))

$(REV2_LAYOUT_$(1))/$(2).odb: $(STAMPS)/layout-$(1)_rev2-$(2).sha256
	@mkdir -p $(REV2_LAYOUT_$(1))
	@echo "layout $(1) of revision 2.0: $(2)"
	@$(REV2_LAYOUT_ENV_$(1)) $(PNR_RUN) $(call rev2_script,$(1),$(2)) > $(REV2_LAYOUT_$(1))/$(2).log 2>&1 \
	  || { tail -20 $(REV2_LAYOUT_$(1))/$(2).log; exit 1; }
	@grep -hE '^(stage .* saved|utilization|worst setup|scan:|outline|Total  |gates:)' $(REV2_LAYOUT_$(1))/$(2).log
endef

-include flow/dpd_lane_rev2/stages.mk
-include flow/dpd_top_rev2/stages.mk

# ============================================================================
# Lane pins
# ============================================================================
# The lane of revision 2.0 keeps the outline and pins of release 1.0's, so
# that the top's floorplan stays. A pin moved by one track must fail.
.PHONY: rev2-pins rev2-pins-scripts
rev2-pins: $(BUILD)/dpd_lane/dpd_lane.lef $(REV2_LAYOUT_dpd_lane)/dpd_lane.lef
	@python3 scripts/lef_pins.py $^

rev2-pins-scripts: $(BUILD)/dpd_lane/dpd_lane.lef
	@mkdir -p $(REV2_DIR)/pins
	@awk '/PIN fch_data\[0\]/ { moved = 1 } moved && /^ *RECT / { $$3 = sprintf("%.3f", $$3 + 0.048); $$5 = sprintf("%.3f", $$5 + 0.048); moved = 0 } { print }' \
	  $< > $(REV2_DIR)/pins/moved_pin.lef
	@if python3 scripts/lef_pins.py $< $(REV2_DIR)/pins/moved_pin.lef > $(REV2_DIR)/pins/moved_pin.log; then \
	  echo "rev2-pins-scripts: lef_pins.py passed a moved pin"; exit 1; fi
	@grep -q 'FAIL: pin fch_data\[0\] moved' $(REV2_DIR)/pins/moved_pin.log
	@head -c 2000 $< > $(REV2_DIR)/pins/cut.lef
	@if python3 scripts/lef_pins.py $< $(REV2_DIR)/pins/cut.lef > $(REV2_DIR)/pins/cut.log; then \
	  echo "rev2-pins-scripts: lef_pins.py passed an abstract that lacks pins"; exit 1; fi
	@echo "rev2-pins-scripts: lef_pins.py failed on a moved pin and on a cut abstract"

# ============================================================================
# Own checks of the layouts
# ============================================================================
# The checks of release 1.0, each in a make call of its own with the files
# of revision 2.0 and a report folder of their own. Nothing is built here,
# so a missing file fails the check that reads it.
.PHONY: check-rev2
CHECK_REV2_DIR     ?= $(BUILD)/checks/rev2
CHECK_REV2_TARGETS := check-flat check-lane-clocks check-top-clocks check-hold check-scan-shift \
                      check-cells-top check-floorplan-top
CHECK_REV2_INPUTS   = CHECKS_DIR=$(CHECK_REV2_DIR) CHECK_LAYOUTS= \
                      $(foreach level,dpd_lane dpd_top,CHECK_NETLIST_$(level)=$(REV2_LAYOUT_$(level))/final.v \
                        CHECK_SPEF_$(level)=$(REV2_LAYOUT_$(level))/final.spef \
                        CHECK_CHAINS_$(level)=$(REV2_LAYOUT_$(level))/reports/scan_chains.txt \
                        CHECK_DATABASE_$(level)=$(REV2_LAYOUT_$(level))/final.odb \
                        CHECK_DEF_$(level)=$(REV2_LAYOUT_$(level))/final.def) \
                      CHECK_LANE_VIEWS=$(REV2_LAYOUT_dpd_lane) LAYOUT_LANE=$(REV2_LAYOUT_dpd_lane)

check-rev2:
	@failed=0; start=$$(date +%s); \
	for target in $(CHECK_REV2_TARGETS); do \
	  if $(MAKE) --no-print-directory $$target $(CHECK_REV2_INPUTS); then \
	    echo "check-rev2: $$target passed"; \
	  else \
	    echo "check-rev2: $$target FAILED"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	mkdir -p $(CHECK_REV2_DIR)/cells; \
	if python3 scripts/cell_report.py $(REV2_LAYOUT_dpd_lane)/final.v --top dpd_lane --limits signoff/dpd_lane.limits.toml \
	     --macros $(MACROS_dpd_lane) --slvt-max-pct $(SLVT_MAX_PCT) | tee $(CHECK_REV2_DIR)/cells/dpd_lane.txt; then \
	  echo "check-rev2: lane cells passed"; \
	else \
	  echo "check-rev2: lane cells FAILED"; failed=$$((failed + 1)); \
	fi; \
	echo "check-rev2: $$failed checks failed after $$(( $$(date +%s) - start )) s"; \
	test $$failed -eq 0

# ============================================================================
# Gate duty
# ============================================================================
# The enable duty and the share of edges that each gate passes, from the
# activity of each level's power check
.PHONY: rev2-gate-duty rev2-gate-duty-scripts
REV2_POWER_RUNS ?= $(BUILD)/signoff
REV2_GATES_dpd_lane := 11
REV2_GATES_dpd_top  := 83

rev2-gate-duty:
	@mkdir -p $(REV2_DIR)/duty
	@for level in dpd_lane dpd_top; do \
	  count=$$(test $$level = dpd_lane && echo $(REV2_GATES_dpd_lane) || echo $(REV2_GATES_dpd_top)); \
	  python3 scripts/gate_duty.py $(REV2_POWER_RUNS)/$${level}_rev2/activity/activity.tcl --gates $$count \
	    | tee $(REV2_DIR)/duty/$$level.txt; \
	done

# An unparsed line and a wrong count of gates must each fail.
rev2-gate-duty-scripts:
	@mkdir -p $(REV2_DIR)/duty
	@if python3 scripts/gate_duty.py tests/cases/gate_duty_unparsed.tcl --gates 1 > $(REV2_DIR)/duty/unparsed.log; then \
	  echo "rev2-gate-duty-scripts: gate_duty.py passed an unparsed line"; exit 1; fi
	@grep -q 'FAIL: .* line 4 unparsed' $(REV2_DIR)/duty/unparsed.log
	@head -3 tests/cases/gate_duty_unparsed.tcl > $(REV2_DIR)/duty/one_gate.tcl
	@if python3 scripts/gate_duty.py $(REV2_DIR)/duty/one_gate.tcl --gates 2 > $(REV2_DIR)/duty/count.log; then \
	  echo "rev2-gate-duty-scripts: gate_duty.py passed a missing gate"; exit 1; fi
	@grep -q 'FAIL: 1 gates in .*, not 2' $(REV2_DIR)/duty/count.log
	@echo "rev2-gate-duty-scripts: gate_duty.py failed on an unparsed line and on a missing gate"

-include rev2/gates.mk
