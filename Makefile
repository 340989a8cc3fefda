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
# follows on the released top. The levels and the ECO are then judged one
# run at a time.
SIGNOFF_CONFIGS := $(LEVELS) dpd_top_eco1
FLOW_SIGNOFF_TARGETS_eco1 ?=

signoff:
	@for level in $(LEVELS); do \
	  targets="$(FLOW_SIGNOFF_TARGETS_dpd_lane)"; \
	  test $$level = dpd_top && targets="$(FLOW_SIGNOFF_TARGETS_dpd_top)"; \
	  test -n "$$targets" || { echo "signoff: the flow defines no layout targets for $$level"; exit 1; }; \
	  $(MAKE) $(SYNTH_DIR)/$$level/synth.v $$targets; \
	done
	@test -n "$(FLOW_SIGNOFF_TARGETS_eco1)" || { echo "signoff: the flow defines no layout targets for ECO 1"; exit 1; }
	@$(MAKE) $(ECO1_SYNTH_DIR)/synth.v $(FLOW_SIGNOFF_TARGETS_eco1)
	@failed=0; \
	for config in $(SIGNOFF_CONFIGS); do \
	  $(SIGNOFF) run signoff/$$config.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) | tee $(BUILD)/signoff-$$config.log || true; \
	  tail -1 $(BUILD)/signoff-$$config.log | grep -q '^SIGNOFF PASS' || failed=1; \
	done; \
	$(MAKE) check || failed=1; \
	$(MAKE) check-eco || failed=1; \
	exit $$failed

# Unit tests of the bit-exact reference model
model:
	@python3 model/test_dpd_model.py

# ============================================================================
# Continuous integration
# ============================================================================
CI_STEPS       := model bench synth ci-flow early equiv check ci-floorplan

# The layout runs as far as it goes; a step that the flow lacks fails.
ci-flow:
	$(if $(FLOW_CI_TARGETS),$(MAKE) $(FLOW_CI_TARGETS),@echo "ci-flow: the flow defines no layout targets"; exit 1)

ci-floorplan:
	$(if $(FLOORPLAN_CHECK),$(MAKE) $(FLOORPLAN_CHECK),@echo "ci-floorplan: the flow defines no floorplan check"; exit 1)

# Every step runs, and the run fails if any step failed.
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== ci: $$step"; \
	  start=$$(date +%s); \
	  if $(MAKE) -k --no-print-directory $$step; then passed=$$((passed + 1)); result=passed; \
	  else failed=$$((failed + 1)); result=FAILED; fi; \
	  echo "=== ci: $$step $$result after $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
