# ----------------------------------------------------------------------------
# rev3.mk : patched copy, synthesis and benches of revision 3.0
# ----------------------------------------------------------------------------

REV3_DIR         := $(BUILD)/rev3
REV3_SRC         := $(REV3_DIR)/src
REV3_BASE        := $(REV3_DIR)/base
REV3_EDIT        := $(REV3_DIR)/edit
REV3_PATCH       := rev3/rtl.patch
REV3_EDITED      := rtl designs
REV3_DESIGN_dpd_lane := $(REV3_DIR)/dpd_lane.json
REV3_DESIGN_dpd_top  := $(REV3_DIR)/dpd_top.json
REV3_SYNTH       := $(REV3_DIR)/synth
REV3_LAYOUT_dpd_lane := $(BUILD)/dpd_lane_rev3
REV3_LAYOUT_dpd_top  := $(BUILD)/dpd_top_rev3
REV3_LANE_LIBERTY    := $(REV3_LAYOUT_dpd_lane)/dpd_lane_slow.lib
SDC_rev3_dpd_lane    := constraints/dpd_lane_rev3.func.sdc
SDC_rev3_dpd_top     := constraints/dpd_top_rev3.func.sdc

.PHONY: rev3-src rev3-edit rev3-patch synth-rev3 rev3-bench

# ============================================================================
# Patched copy
# ============================================================================
# Revision 2.0's copy, with its patch applied, is the base of revision 3.0's
# own patch.
REV3_INPUTS       = $(REV2_INPUTS) $(REV3_PATCH)

rev3-src: $(REV3_DESIGN_dpd_top)

$(STAMPS)/rev3-src.sha256: FORCE
	@$(call content_stamp,$@,$(REV3_INPUTS),)

$(REV3_DESIGN_dpd_top): $(STAMPS)/rev3-src.sha256 $(REV2_DESIGN_dpd_top)
	@rm -rf $(REV3_DESIGN_dpd_lane) $@ $(REV3_SRC) $(REV3_SRC).new $(REV3_BASE)
	@mkdir -p $(REV3_DIR)
	@cp -r $(REV2_SRC) $(REV3_BASE)
	@cp -r $(REV2_SRC) $(REV3_SRC).new
	@patch -p1 -d $(REV3_SRC).new --batch --forward --fuzz=0 --no-backup-if-mismatch --quiet < $(REV3_PATCH) \
	  || { echo "rev3: $(REV3_PATCH) does not apply to revision 2.0"; exit 1; }
	@mv $(REV3_SRC).new $(REV3_SRC)
	@python3 eco/eco_design.py $(REV3_SRC)/designs/dpd_lane.json $(REV3_SRC) > $(REV3_DESIGN_dpd_lane)
	@python3 eco/eco_design.py $(REV3_SRC)/designs/dpd_top.json $(REV3_SRC) > $@
	@echo "rev3: patched copy in $(REV3_SRC), design descriptions in $(REV3_DIR)"

$(REV3_DESIGN_dpd_lane): $(REV3_DESIGN_dpd_top) ;

# ============================================================================
# Changing the RTL
# ============================================================================
# rev3-edit makes a working copy once and never overwrites it. rev3-patch
# writes the patch again from its difference to revision 2.0.
rev3-edit: $(REV3_DESIGN_dpd_top)
	@if [ -d $(REV3_EDIT) ]; then \
	  echo "rev3: $(REV3_EDIT) exists and is kept"; \
	else \
	  cp -r $(REV3_SRC) $(REV3_EDIT); echo "rev3: edit the RTL in $(REV3_EDIT), then make rev3-patch"; \
	fi

rev3-patch: $(REV3_DESIGN_dpd_top)
	@test -d $(REV3_EDIT) || { echo "rev3: no working copy, make rev3-edit first"; exit 1; }
	@cd $(REV3_DIR) && for folder in $(REV3_EDITED); do \
	  diff -ruN base/$$folder edit/$$folder || test $$? -eq 1; \
	done | sed -E 's/^((---|\+\+\+) [^\t]*)\t.*$$/\1/' > $(CURDIR)/$(REV3_PATCH).new
	@mv $(REV3_PATCH).new $(REV3_PATCH)
	@echo "rev3: $(REV3_PATCH) written, $$(grep -c '^+++ ' $(REV3_PATCH)) files changed"

# ============================================================================
# Synthesis
# ============================================================================
# Both levels are synthesized against the grade's constraints, and the top
# reads the lane of revision 3.0 through its slow view.
REV3_RTL_dpd_lane = $(addprefix $(REV3_SRC)/,$(RTL_dpd_lane))
REV3_RTL_dpd_top  = $(addprefix $(REV3_SRC)/,$(RTL_dpd_top))

synth-rev3: $(REV3_SYNTH)/dpd_lane/synth.v $(REV3_SYNTH)/dpd_top/synth.v

$(STAMPS)/synth-rev3-dpd_top.sha256 $(REV3_SYNTH)/dpd_top/synth.v: LANE_LIBERTY = $(REV3_LANE_LIBERTY)
$(STAMPS)/synth-rev3-dpd_top.sha256: $(REV3_LANE_LIBERTY)

$(STAMPS)/synth-rev3-%.sha256: $(REV3_DESIGN_dpd_top) FORCE
	@$(call content_stamp,$@,$(REV3_RTL_$*) $(SDC_rev3_$*) $(SYNTH_SCRIPTS) $(SYNTH_MACRO_LIBS_$*),$(call synth_settings,$*))

$(REV3_SYNTH)/%/synth.v: $(STAMPS)/synth-rev3-%.sha256
	@echo "synthesis of $* of revision 3.0"
	@rm -rf $(REV3_SYNTH)/$*/stages
	@$(call synth_run,$*,$(SDC_rev3_$*),$(REV3_RTL_$*),$(REV3_SYNTH)/$*)
	@python3 scripts/cell_report.py $@ --top $* --limits signoff/$*_rev3.limits.toml \
	  --macros $(sort $(MACROS_dpd_top) $(MACROS_dpd_lane)) --slvt-max-pct $(SLVT_MAX_PCT) || true

# ============================================================================
# Benches
# ============================================================================
# The locked benches through the sign-off command, at the grade's period
rev3-bench: $(addprefix rev3-bench-,$(LEVELS))
rev3-bench-%: $(REV3_DESIGN_dpd_top) FORCE
	$(SIGNOFF) run signoff/$*_rev3.toml --only $(BENCH_CHECKS) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff-bench/$*_rev3

# ============================================================================
# Layout
# ============================================================================
# A stage of revision 3.0 runs its own script where flow/LEVEL_rev3 has one.
# Else the script of revision 2.0 or release 1.0 runs under revision 3.0's
# settings, which name the grade's netlist, constraints, lane and build
# folder.
REV3_LAYOUT_ENV_dpd_lane = LAYOUT_BUILD=$(CURDIR)/$(REV3_LAYOUT_dpd_lane) \
                           LAYOUT_NETLIST=$(CURDIR)/$(REV3_SYNTH)/dpd_lane/synth.v
REV3_LAYOUT_ENV_dpd_top  = LAYOUT_BUILD=$(CURDIR)/$(REV3_LAYOUT_dpd_top) \
                           LAYOUT_NETLIST=$(CURDIR)/$(REV3_SYNTH)/dpd_top/synth.v \
                           LAYOUT_LANE=$(CURDIR)/$(REV3_LAYOUT_dpd_lane)
rev3_own_script  = $(wildcard flow/$(1)_rev3/$(2).tcl)
rev3_base_script = $(or $(wildcard flow/$(1)_rev2/$(2).tcl),flow/$(1)/$(2).tcl)
rev3_script      = $(or $(call rev3_own_script,$(1),$(2)),flow/$(1)_rev3/inherited.tcl)
rev3_script_env  = $(if $(call rev3_own_script,$(1),$(2)),,LAYOUT_STAGE_SCRIPT=$(call rev3_base_script,$(1),$(2)))
rev3_settings    = flow/$(1)_rev3/setup.tcl $(wildcard flow/$(1)_rev3/windows.tcl) flow/dpd_lane_rev3/recover.tcl $(wildcard flow/$(1)_rev2/setup.tcl) flow/$(1)/setup.tcl
rev3_scripts     = $(call rev3_script,$(1),$(2)) $(if $(call rev3_own_script,$(1),$(2)),,$(call rev3_base_script,$(1),$(2)))

# $(call rev3_stage,LEVEL,STAGE,INPUTS)
define rev3_stage
$(STAMPS)/layout-$(1)_rev3-$(2).sha256: $(call rev3_scripts,$(1),$(2)) $(call rev3_settings,$(1)) $(LAYOUT_LIBRARY) $(3) $$(REV3_LAYOUT_INPUTS_$(1)) FORCE
	@$$(call content_stamp,$$@,$(call rev3_scripts,$(1),$(2)) $(call rev3_settings,$(1)) $(LAYOUT_LIBRARY) $(3) $$(REV3_LAYOUT_INPUTS_$(1)),$(PNR_THREADS))

$(REV3_LAYOUT_$(1))/$(2).odb: $(STAMPS)/layout-$(1)_rev3-$(2).sha256
	@mkdir -p $(REV3_LAYOUT_$(1))
	@echo "layout $(1) of revision 3.0: $(2)"
	@$(REV3_LAYOUT_ENV_$(1)) $(call rev3_script_env,$(1),$(2)) $(PNR_RUN) $(call rev3_script,$(1),$(2)) \
	  > $(REV3_LAYOUT_$(1))/$(2).log 2>&1 || { tail -20 $(REV3_LAYOUT_$(1))/$(2).log; exit 1; }
	@grep -hE '^(stage .* saved|utilization|worst setup|scan:|outline|Total  |gates:)' $(REV3_LAYOUT_$(1))/$(2).log
endef

-include flow/dpd_lane_rev3/stages.mk
-include flow/dpd_top_rev3/stages.mk

# ============================================================================
# Timing plan
# ============================================================================
# Revision 2.0's netlists laid out under the grade's settings through the
# clock tree, with scan, gates, derates and uncertainty in, and their worst
# setup paths sorted by unit and register stage.
REV3_PROBE       := $(REV3_DIR)/probe
REV3_PROBE_STAGES := floorplan pdn place clock
REV3_PROBE_ENV_dpd_lane = LAYOUT_BUILD=$(CURDIR)/$(REV3_PROBE)/dpd_lane \
                          LAYOUT_NETLIST=$(CURDIR)/$(REV2_SYNTH)/dpd_lane/synth.v
REV3_PROBE_ENV_dpd_top  = LAYOUT_BUILD=$(CURDIR)/$(REV3_PROBE)/dpd_top \
                          LAYOUT_NETLIST=$(CURDIR)/$(REV2_SYNTH)/dpd_top/synth.v \
                          LAYOUT_LANE=$(CURDIR)/$(REV2_LAYOUT_dpd_lane)

.PHONY: rev3-probe
rev3-probe: $(addprefix rev3-probe-,$(LEVELS))
rev3-probe-%: FORCE
	@mkdir -p $(REV3_PROBE)/$*
	@for stage in $(REV3_PROBE_STAGES); do \
	  base=flow/$*_rev2/$$stage.tcl; test -f $$base || base=flow/$*/$$stage.tcl; \
	  $(REV3_PROBE_ENV_$*) LAYOUT_STAGE_SCRIPT=$$base $(PNR_RUN) flow/$*_rev3/inherited.tcl \
	    > $(REV3_PROBE)/$*/$$stage.log 2>&1 || { tail -20 $(REV3_PROBE)/$*/$$stage.log; exit 1; }; \
	  grep -hE '^(stage .* saved|worst setup)' $(REV3_PROBE)/$*/$$stage.log; \
	done
	@$(REV3_PROBE_ENV_$*) PATHS_SETUP=flow/$*_rev3/setup.tcl PATHS_STAGE=clock \
	  PATHS_REPORT=$(CURDIR)/$(REV3_PROBE)/$*/clock.paths $(PNR_RUN) scripts/path_units.tcl > $(REV3_PROBE)/$*/paths.log 2>&1 \
	  || { tail -20 $(REV3_PROBE)/$*/paths.log; exit 1; }
	@python3 scripts/path_units.py $(REV3_PROBE)/$*/clock.paths --title "$* of revision 2.0 at 666.6 ps, clock stage" \
	  | tee $(REV3_PROBE)/$*/paths.txt

# ============================================================================
# Own checks of the layouts
# ============================================================================
# The checks of release 1.0, each in a make call of its own with the files,
# constraints and lane windows of revision 3.0. Nothing is built here, so a
# missing file fails the check that reads it.
.PHONY: check-rev3
CHECK_REV3_DIR     ?= $(BUILD)/checks/rev3
CHECK_REV3_TARGETS := check-flat check-lane-clocks check-top-clocks check-hold check-scan-shift \
                      check-cells-top check-floorplan-top
CHECK_REV3_INPUTS   = CHECKS_DIR=$(CHECK_REV3_DIR) CHECK_LAYOUTS= \
                      $(foreach level,dpd_lane dpd_top,CHECK_NETLIST_$(level)=$(REV3_LAYOUT_$(level))/final.v \
                        CHECK_SPEF_$(level)=$(REV3_LAYOUT_$(level))/final.spef \
                        CHECK_CHAINS_$(level)=$(REV3_LAYOUT_$(level))/reports/scan_chains.txt \
                        CHECK_DATABASE_$(level)=$(REV3_LAYOUT_$(level))/final.odb \
                        CHECK_DEF_$(level)=$(REV3_LAYOUT_$(level))/final.def) \
                      CHECK_LANE_VIEWS=$(REV3_LAYOUT_dpd_lane) LAYOUT_LANE=$(CURDIR)/$(REV3_LAYOUT_dpd_lane) \
                      FLAT_REVISION=_rev3 FLAT_LANE_BUDGETS=$(CURDIR)/signoff/dpd_lane_rev3.timing.toml \
                      CHECK_FLOORPLAN_SIDES=
CHECK_REV3_LANE_SDC = LAYOUT_SDC=$(CURDIR)/constraints/dpd_lane_rev3.func.sdc \
                      LAYOUT_SHIFT_SDC=$(CURDIR)/constraints/dpd_lane_rev3.shift.sdc
CHECK_REV3_TOP_SDC  = LAYOUT_SDC=$(CURDIR)/constraints/dpd_top_rev3.func.sdc \
                      LAYOUT_SHIFT_SDC=$(CURDIR)/constraints/dpd_top_rev3.shift.sdc

check-rev3:
	@failed=0; start=$$(date +%s); \
	for target in $(CHECK_REV3_TARGETS); do \
	  if $(MAKE) --no-print-directory $$target $(CHECK_REV3_INPUTS) \
	       'CHECK_LANE_CONSTRAINTS=$(CHECK_REV3_LANE_SDC)' 'CHECK_TOP_CONSTRAINTS=$(CHECK_REV3_TOP_SDC)'; then \
	    echo "check-rev3: $$target passed"; \
	  else \
	    echo "check-rev3: $$target FAILED"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	mkdir -p $(CHECK_REV3_DIR)/cells; \
	if python3 scripts/cell_report.py $(REV3_LAYOUT_dpd_lane)/final.v --top dpd_lane --limits signoff/dpd_lane_rev3.limits.toml \
	     --macros $(MACROS_dpd_lane) --slvt-max-pct $(SLVT_MAX_PCT) | tee $(CHECK_REV3_DIR)/cells/dpd_lane.txt; then \
	  echo "check-rev3: lane cells passed"; \
	else \
	  echo "check-rev3: lane cells FAILED"; failed=$$((failed + 1)); \
	fi; \
	echo "check-rev3: $$failed checks failed after $$(( $$(date +%s) - start )) s"; \
	test $$failed -eq 0

# ============================================================================
# Floorplan of the placed top
# ============================================================================
# The placed top against the floorplan targets with the port sides of the
# requirements, and the bad inputs made from its DEF
.PHONY: check-floorplan-rev3
CHECK_REV3_FLOORPLAN := $(CHECK_REV3_DIR)/floorplan_place

check-floorplan-rev3: $(REV3_LAYOUT_dpd_top)/place.odb
	@mkdir -p $(CHECK_REV3_FLOORPLAN)
	@failed=0; \
	$(PYTHON) scripts/check_floorplan.py dpd_top $(REV3_LAYOUT_dpd_top)/place.def \
	  --lef $(REV3_LAYOUT_dpd_lane)/dpd_lane.lef | tee $(CHECK_REV3_FLOORPLAN)/dpd_top.txt || failed=1; \
	$(PYTHON) scripts/check_floorplan.py dpd_top $(REV3_LAYOUT_dpd_top)/place.def \
	  --lef $(REV3_LAYOUT_dpd_lane)/dpd_lane.lef --bad-inputs $(CHECK_REV3_FLOORPLAN)/bad_inputs \
	  | tee $(CHECK_REV3_FLOORPLAN)/bad_inputs.txt || failed=1; \
	exit $$failed

# ============================================================================
# Lane pins
# ============================================================================
# The lane of revision 3.0 keeps the outline and pins of release 1.0's.
# rev2-pins-scripts sees the same comparison fail on a moved pin.
.PHONY: rev3-pins
rev3-pins: $(BUILD)/dpd_lane/dpd_lane.lef $(REV3_LAYOUT_dpd_lane)/dpd_lane.lef
	@python3 scripts/lef_pins.py $^
