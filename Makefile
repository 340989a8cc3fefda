# ----------------------------------------------------------------------------
# Makefile : synthesis, layout, checks and sign-off of both levels
# ----------------------------------------------------------------------------

SHELL          := /bin/bash
.SHELLFLAGS    := -euo pipefail -c
.DELETE_ON_ERROR:
.NOTINTERMEDIATE:
.SUFFIXES:

BUILD          := build
STAMPS         := $(BUILD)/stamps
LEVELS         := dpd_lane dpd_top
SIGNOFF        := signoff
SIGNOFF_CORES  ?= 4
SIGNOFF_FLAGS  ?=
SLVT_MAX_PCT   := 25

# Checks that the included files extend
CHECK_TARGETS  := check-cells check-scripts
FLOW_CI_TARGETS       ?=
FLOW_SIGNOFF_TARGETS_dpd_lane ?=
FLOW_SIGNOFF_TARGETS_dpd_top  ?=
FLOORPLAN_CHECK       ?=

include tools/tools.mk
-include flow/flow.mk
-include scripts/checks.mk
-include eco/eco.mk
-include rev2/rev2.mk
-include rev3/rev3.mk
-include rev3/verify.mk
-include rev3/overlaps.mk
-include scripts/frozen.mk
-include scripts/power.mk
-include formal/formal.mk

.PHONY: all versions synth synth-lane synth-top synth-eco1 sim bench early equiv check signoff model ci ci-flow ci-floorplan FORCE
all: synth

versions:
	@$(TOOL_VERSIONS)

# ============================================================================
# Design sources
# ============================================================================
design_list     = $(shell python3 scripts/design_list.py designs/$(1).json $(2))

RTL_dpd_lane   := $(call design_list,dpd_lane,files)
RTL_dpd_top    := $(call design_list,dpd_top,files)
SDC_dpd_lane   ?= $(firstword $(call design_list,dpd_lane,flow.sdc))
SDC_dpd_top    ?= $(firstword $(call design_list,dpd_top,flow.sdc))
MACROS_dpd_lane := $(call design_list,dpd_lane,macros)
MACROS_dpd_top  := $(call design_list,dpd_top,macros)

# ============================================================================
# Content stamps
# ============================================================================
# A stamp is rewritten only when the hashes of its inputs change, so a stage
# follows the content of its inputs and not their dates.

# $(call content_stamp,STAMP,FILES,SETTINGS)
define content_stamp
	mkdir -p $(dir $(1))
	{ echo '$(3)'; sha256sum $(2); } > $(1).new
	if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

FORCE:

# ============================================================================
# Synthesis
# ============================================================================
SYNTH_DIR      := $(BUILD)/synth

synth: synth-lane synth-top
synth-lane: $(SYNTH_DIR)/dpd_lane/synth.v
synth-top: $(SYNTH_DIR)/dpd_top/synth.v

# The top's synthesis waits for the lane's slow view
$(STAMPS)/synth-dpd_top.sha256: $(LANE_LIBERTY)

$(STAMPS)/synth-%.sha256: FORCE
	@$(call content_stamp,$@,$(RTL_$*) $(SDC_$*) $(SYNTH_SCRIPTS) $(SYNTH_MACRO_LIBS_$*),$(call synth_settings,$*))

$(SYNTH_DIR)/%/synth.v: $(STAMPS)/synth-%.sha256
	@echo "synthesis of $*"
	@rm -rf $(SYNTH_DIR)/$*/stages
	@start=$$(date +%s); \
	$(call synth_run,$*,$(SDC_$*),$(RTL_$*),$(SYNTH_DIR)/$*); \
	echo "synthesis of $* took $$(( $$(date +%s) - start )) s"
	@python3 scripts/cell_report.py $@ --top $* --limits signoff/$*.limits.toml \
	  --macros $(sort $(MACROS_dpd_top) $(MACROS_dpd_lane)) --slvt-max-pct $(SLVT_MAX_PCT) || true

# The top after functional ECO 1: the patched copy of the RTL, synthesized
# as the release's top is, gives the reference of the ECO's equivalence.
ECO1_SYNTH_DIR := $(BUILD)/eco1/synth/dpd_top
ECO1_RTL        = $(addprefix $(BUILD)/eco1/src/,$(RTL_dpd_top))

synth-eco1: $(ECO1_SYNTH_DIR)/synth.v

$(STAMPS)/synth-eco1.sha256: $(BUILD)/eco1/dpd_top.json $(LANE_LIBERTY) FORCE
	@$(call content_stamp,$@,$(ECO1_RTL) $(SDC_dpd_top) $(SYNTH_SCRIPTS) $(SYNTH_MACRO_LIBS_dpd_top),$(call synth_settings,dpd_top))

$(ECO1_SYNTH_DIR)/synth.v: $(STAMPS)/synth-eco1.sha256
	@echo "synthesis of dpd_top after ECO 1"
	@rm -rf $(ECO1_SYNTH_DIR)/stages
	@$(call synth_run,dpd_top,$(SDC_dpd_top),$(ECO1_RTL),$(ECO1_SYNTH_DIR))

# ============================================================================
# Simulation
# ============================================================================
SIM_DIR        := $(BUILD)/sim
SIM_SEED       ?= 1
SIM_MODELS     := tb/cells/asap7_cells.sv

sim: $(addprefix sim-,$(LEVELS))

# A bench run passes when the simulator ends cleanly and the bench prints
# BENCH PASS and never BENCH FAIL.
sim-%: FORCE
	@mkdir -p $(SIM_DIR)/$*
	@{ printf '%s\n' $(RTL_$*) $(SIM_MODELS); python3 scripts/design_list.py designs/$*.json bench.files; } \
	  | awk '!seen[$$0]++' > $(SIM_DIR)/$*/files.f
	@period=$$(python3 scripts/design_list.py designs/$*.json clocks.0.period_ns); \
	bench_top=$$(python3 scripts/design_list.py designs/$*.json bench.top); \
	failed=0; passed=0; index=0; \
	while read -r plusargs; do \
	  index=$$((index + 1)); log=$(SIM_DIR)/$*/run$$index.log; \
	  if $(call sim_run,$(SIM_DIR)/$*/files.f,$$bench_top,$(SIM_SEED),$$plusargs +period_ns=$$period,$$log) \
	     && grep -q 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	    passed=$$((passed + 1)); echo "sim $*: pass  $$plusargs"; \
	  else \
	    failed=$$((failed + 1)); echo "sim $*: FAIL  $$plusargs ($$log)"; \
	  fi; \
	done < <(python3 scripts/design_list.py designs/$*.json bench.plusargs); \
	echo "sim $*: $$passed passed, $$failed failed"; \
	test $$failed -eq 0 -a $$passed -gt 0

# ============================================================================
# Sign-off runs
# ============================================================================
BENCH_CHECKS   ?= lock,design,bench,mutants,coverage

bench: $(addprefix bench-,$(LEVELS))
bench-%: FORCE
	$(SIGNOFF) run signoff/$*.toml --only $(BENCH_CHECKS) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff-bench/$*

# The placed database when the flow has one, else the synthesized netlist
early_input     = $(or $(wildcard $(EARLY_DEF_$(1))),$(SYNTH_DIR)/$(1)/synth.v)

early: $(addprefix early-,$(LEVELS))
early-%: $(SYNTH_DIR)/%/synth.v FORCE
	$(SIGNOFF) run signoff/$*.toml --early $(call early_input,$*) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff-early/$*

# ============================================================================
# Equivalence
# ============================================================================
# The last netlist that the flow wrote, else the synthesized one
last_netlist    = $(or $(wildcard $(FLOW_NETLIST_$(1))),$(SYNTH_DIR)/$(1)/synth.v)

equiv: $(addprefix equiv-,$(LEVELS))
equiv-%: $(SYNTH_DIR)/%/synth.v FORCE
	@$(call equiv_run,$*,$(call last_netlist,$*),$(SYNTH_DIR)/$*/stages,$(BUILD)/equiv/$*,$(RTL_$*))

# ============================================================================
# Own checks
# ============================================================================
# A check that fails passes here only where signoff/pending lists it under
# its own name, with its figure; checks of bad inputs are never listed.
check:
	@failed=0; \
	for target in $(CHECK_TARGETS); do \
	  if $(MAKE) --no-print-directory $$target; then \
	    continue; \
	  elif [[ $$target != *-scripts ]] && grep -q "^$$target " signoff/pending; then \
	    echo "check: $$target fails and is listed in signoff/pending"; \
	  else \
	    echo "check: $$target FAILED"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# SLVT share of the synthesized and of the last netlist of each level
check-cells: $(SYNTH_DIR)/dpd_lane/synth.v $(SYNTH_DIR)/dpd_top/synth.v
	@for netlist in $(foreach level,$(LEVELS),$(level):$(SYNTH_DIR)/$(level)/synth.v $(level):$(call last_netlist,$(level))); do \
	  level=$${netlist%%:*}; \
	  echo "$${netlist#*:}"; \
	  python3 scripts/cell_report.py $${netlist#*:} --top $$level --limits signoff/$$level.limits.toml \
	    --macros $(sort $(MACROS_dpd_top) $(MACROS_dpd_lane)) --slvt-max-pct $(SLVT_MAX_PCT); \
	done

# Each own check must fail on its bad input
check-scripts: FORCE
	@if python3 scripts/cell_report.py tests/cases/slvt_heavy.v --top slvt_heavy \
	    --limits signoff/dpd_lane.limits.toml --slvt-max-pct $(SLVT_MAX_PCT); then \
	  echo "check-scripts: cell_report.py passed a netlist over the SLVT share"; exit 1; fi
	@if python3 scripts/cell_report.py tests/cases/unparsed.v --top unparsed \
	    --limits signoff/dpd_lane.limits.toml --slvt-max-pct $(SLVT_MAX_PCT); then \
	  echo "check-scripts: cell_report.py passed a netlist that it cannot read"; exit 1; fi
	@echo "check-scripts: every own check failed on its bad input"

# ============================================================================
# Full sign-off
# ============================================================================
# Every level is rebuilt to GDS, lane first, each in a make call of its own
# so that the top's synthesis finds the lane's views; functional ECO 1
# follows on the released top, and revisions 2.0 and 3.0 after both. The
# levels, the ECO and the revisions are then judged one run at a time.
SIGNOFF_CONFIGS := $(LEVELS) dpd_top_eco1 dpd_lane_rev2 dpd_top_rev2 dpd_lane_rev3 dpd_top_rev3
FLOW_SIGNOFF_TARGETS_eco1 ?=
FLOW_SIGNOFF_TARGETS_rev2 ?=
FLOW_SIGNOFF_TARGETS_rev3 ?=

signoff:
	@for level in $(LEVELS); do \
	  targets="$(FLOW_SIGNOFF_TARGETS_dpd_lane)"; \
	  test $$level = dpd_top && targets="$(FLOW_SIGNOFF_TARGETS_dpd_top)"; \
	  test -n "$$targets" || { echo "signoff: the flow defines no layout targets for $$level"; exit 1; }; \
	  $(MAKE) $(SYNTH_DIR)/$$level/synth.v $$targets; \
	done
	@test -n "$(FLOW_SIGNOFF_TARGETS_eco1)" || { echo "signoff: the flow defines no layout targets for ECO 1"; exit 1; }
	@$(MAKE) $(ECO1_SYNTH_DIR)/synth.v $(FLOW_SIGNOFF_TARGETS_eco1)
	@test -n "$(FLOW_SIGNOFF_TARGETS_rev2)" || { echo "signoff: the flow defines no layout targets for revision 2.0"; exit 1; }
	@$(MAKE) $(FLOW_SIGNOFF_TARGETS_rev2)
	@test -n "$(FLOW_SIGNOFF_TARGETS_rev3)" || { echo "signoff: the flow defines no layout targets for revision 3.0"; exit 1; }
	@$(MAKE) $(FLOW_SIGNOFF_TARGETS_rev3)
	@failed=0; \
	for config in $(SIGNOFF_CONFIGS); do \
	  $(SIGNOFF) run signoff/$$config.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) | tee $(BUILD)/signoff-$$config.log || true; \
	  tail -1 $(BUILD)/signoff-$$config.log | grep -q '^SIGNOFF PASS' || failed=1; \
	done; \
	$(MAKE) check || failed=1; \
	$(MAKE) check-eco || failed=1; \
	$(MAKE) check-rev2 || failed=1; \
	$(MAKE) check-rev3 || failed=1; \
	$(MAKE) check-frozen || failed=1; \
	exit $$failed

# Unit tests of the bit-exact reference model
model:
	@python3 model/test_dpd_model.py

# ============================================================================
# Continuous integration
# ============================================================================
CI_DIR         := $(BUILD)/ci

# Steps side by side, each of at most four threads
CI_JOBS        := 4

# Steps in the order of the report
CI_STEPS       := model $(addprefix bench-,$(LEVELS)) synth lane-final layout-top ci-flow \
                  $(addprefix early-,$(LEVELS)) $(addprefix equiv-,$(LEVELS)) $(CHECK_TARGETS) ci-floorplan \
                  eco-src eco-model eco-formal eco-formal-scripts eco-sim eco-legacy eco-legacy-scripts \
                  eco-overlap-scripts eco-bench eco-layout power-scripts \
                  formal-lane formal-lane-scripts formal-top formal-top-scripts \
                  rev2-src $(addprefix rev2-bench-,$(LEVELS)) rev2-gates rev2-gates-scripts rev2-gates-mutants \
                  rev2-overlaps rev2-overlaps-scripts formal-lane-rev2 formal-lane-rev2-scripts \
                  formal-top-rev2 formal-top-rev2-scripts lane-final-rev2 rev2-pins rev2-pins-scripts rev2-gate-duty-scripts \
                  layout-top-rev2 check-frozen check-frozen-scripts \
                  rev3-src $(addprefix rev3-bench-,$(LEVELS)) rev3-gates rev3-gates-scripts rev3-gates-mutants \
                  rev3-overlaps-miss rev3-overlaps-miss-scripts formal-lane-rev3 formal-lane-rev3-scripts \
                  formal-top-rev3 formal-top-rev3-scripts lane-final-rev3 rev3-pins layout-top-rev3

# The layout steps run one after another, and eco-src makes the patched
# copy of the ECO. Every other step takes the files that they build as they
# are (make -o), so that no two makes walk the same content stamps at once.
CI_BUILD_STEPS := synth lane-final layout-top ci-flow eco-layout eco-src rev2-src lane-final-rev2 layout-top-rev2 \
                  rev3-src lane-final-rev3 layout-top-rev3
CI_BUILT       := $(foreach level,$(LEVELS),$(SYNTH_DIR)/$(level)/synth.v $(BUILD)/$(level)/place.odb \
                    $(BUILD)/$(level)/final.odb) $(BUILD)/dpd_lane/final.gds $(LANE_VIEWS) $(ECO_DESIGN) \
                    $(REV2_DESIGN_dpd_lane) $(REV2_DESIGN_dpd_top) $(REV2_LAYOUT_dpd_lane)/final.gds $(REV2_LANE_VIEWS) \
                    $(REV3_DESIGN_dpd_lane) $(REV3_DESIGN_dpd_top) $(REV3_LAYOUT_dpd_lane)/final.gds $(REV3_LANE_VIEWS)

# Checks of the lane's layout alone, and checks of test cases alone
CI_LANE_CHECKS := $(filter check-lane-clocks check-lane-clocks-scripts check-scan-shift-scripts check-hold-scripts,$(CHECK_TARGETS))
CI_CASE_CHECKS := $(filter check-scripts flow-slack-scripts,$(CHECK_TARGETS))

.PHONY: ci-steps ci-flow-missing ci-floorplan-missing

# The layout runs as far as it goes; a step that the flow lacks fails.
ci-flow: $(or $(FLOW_CI_TARGETS),ci-flow-missing)
ci-flow-missing:
	@echo "ci-flow: the flow defines no layout targets"; exit 1

ci-floorplan: $(or $(FLOORPLAN_CHECK),ci-floorplan-missing)
ci-floorplan-missing:
	@echo "ci-floorplan: the flow defines no floorplan check"; exit 1

# Steps wait for the steps that build their inputs. The lane's steps also
# wait for the top's placement, because make gives a freed slot to a step
# that it has already picked, and the top's routing must not wait for one.
ci-step-lane-final: ci-step-synth
ci-step-layout-top: ci-step-lane-final
ci-step-ci-flow: ci-step-layout-top
$(addprefix ci-step-,early-dpd_top ci-floorplan early-dpd_lane equiv-dpd_lane $(CI_LANE_CHECKS)): ci-step-layout-top
$(addprefix ci-step-,equiv-dpd_top $(filter-out $(CI_LANE_CHECKS) $(CI_CASE_CHECKS),$(CHECK_TARGETS))): ci-step-ci-flow
ci-step-eco-layout: ci-step-ci-flow
$(addprefix ci-step-,eco-model eco-formal eco-formal-scripts eco-sim eco-legacy eco-legacy-scripts \
                  eco-overlap-scripts eco-bench): ci-step-eco-src

# Revision 2.0 builds its copy once; its lane waits for the release lane's
# abstract, whose pins it takes, and its top for its lane. Both take the
# release lane and the copy as they are.
$(addprefix ci-step-,$(addprefix rev2-bench-,$(LEVELS)) rev2-gates rev2-gates-scripts rev2-gates-mutants \
                  rev2-overlaps rev2-overlaps-scripts formal-lane-rev2 formal-lane-rev2-scripts \
                  formal-top-rev2 formal-top-rev2-scripts): ci-step-rev2-src
ci-step-lane-final-rev2: ci-step-rev2-src ci-step-lane-final
ci-step-layout-top-rev2: ci-step-lane-final-rev2
$(addprefix ci-step-,rev2-pins rev2-pins-scripts): ci-step-lane-final-rev2
CI_SETTINGS_lane-final-rev2  := -o $(REV2_DESIGN_dpd_top) -o $(BUILD)/dpd_lane/dpd_lane.lef
CI_SETTINGS_layout-top-rev2  := -o $(REV2_DESIGN_dpd_top) -o $(BUILD)/dpd_lane/dpd_lane.lef

# Revision 3.0 does the same on revision 2.0's copy.
ci-step-rev3-src: ci-step-rev2-src
$(addprefix ci-step-,$(addprefix rev3-bench-,$(LEVELS)) rev3-gates rev3-gates-scripts rev3-gates-mutants \
                  rev3-overlaps-miss rev3-overlaps-miss-scripts formal-lane-rev3 formal-lane-rev3-scripts \
                  formal-top-rev3 formal-top-rev3-scripts): ci-step-rev3-src
ci-step-lane-final-rev3: ci-step-rev3-src ci-step-lane-final
ci-step-layout-top-rev3: ci-step-lane-final-rev3
ci-step-rev3-pins: ci-step-lane-final-rev3
CI_SETTINGS_rev3-src         := -o $(REV2_DESIGN_dpd_top)
CI_SETTINGS_lane-final-rev3  := -o $(REV3_DESIGN_dpd_top) -o $(BUILD)/dpd_lane/dpd_lane.lef
CI_SETTINGS_layout-top-rev3  := -o $(REV3_DESIGN_dpd_top) -o $(BUILD)/dpd_lane/dpd_lane.lef

# The lane's and the top's clock checks write the same lane clock report.
# The top's bad inputs write theirs in a folder of their own, so that they
# can run beside the top's check.
ci-step-check-top-clocks: ci-step-check-lane-clocks
CI_SETTINGS_check-top-clocks-scripts := CLOCKS_DIR=$(CHECKS_DIR)/clocks_cases

# A failing check passes where signoff/pending lists it, as in make check.
ci_listed       = $(if $(filter $(1),$(filter-out %-scripts,$(CHECK_TARGETS))),grep -q '^$(1) ' signoff/pending,false)

# A step never fails its make, so that every step runs; the result file
# holds the verdict, the time taken and the start and end in the run.
ci-step-%: FORCE
	@mkdir -p $(CI_DIR)
	@start=$$(date +%s); origin=$${CI_START:-$$start}; \
	if $(MAKE) -k --no-print-directory $(if $(filter $*,$(CI_BUILD_STEPS)),,$(addprefix -o ,$(CI_BUILT))) \
	     $(CI_SETTINGS_$*) $* > $(CI_DIR)/$*.log 2>&1; then \
	  result=passed; \
	elif $(call ci_listed,$*); then \
	  result=passed; echo "check: $* fails and is listed in signoff/pending" >> $(CI_DIR)/$*.log; \
	else \
	  result=FAILED; \
	fi; \
	end=$$(date +%s); \
	echo "$$result $$((end - start)) $$((start - origin)) $$((end - origin))" > $(CI_DIR)/$*.result; \
	echo "ci: $* $$result after $$((end - start)) s, $$((start - origin)) s to $$((end - origin)) s into the run"

# The long chains are named first, so that make starts them first.
CI_FIRST       := ci-flow check-top-clocks-scripts bench-dpd_top eco-bench rev2-bench-dpd_top layout-top-rev2 \
                  rev3-bench-dpd_top layout-top-rev3 \
                  early-dpd_top check-flat check-top-clocks
ci-steps: $(addprefix ci-step-,$(filter $(CI_STEPS),$(CI_FIRST)) $(CI_STEPS))

# Every step runs, side by side where its inputs allow, and the run fails
# if any step failed. The logs follow in the order of the steps.
ci:
	@rm -rf $(CI_DIR); mkdir -p $(CI_DIR)
	@start=$$(date +%s); \
	CI_START=$$start $(MAKE) -k -j $(CI_JOBS) --no-print-directory ci-steps || true; \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== ci: $$step"; \
	  cat $(CI_DIR)/$$step.log 2>/dev/null || true; \
	  if [ -s $(CI_DIR)/$$step.result ]; then \
	    read -r result seconds from to < $(CI_DIR)/$$step.result; \
	    echo "=== ci: $$step $$result after $$seconds s ($$from s to $$to s)"; \
	  else \
	    result=FAILED; echo "=== ci: $$step FAILED: it did not finish"; \
	  fi; \
	  if [ $$result = passed ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "ci: $(CI_JOBS) steps at a time, $$(( $$(date +%s) - start )) s in all"; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
