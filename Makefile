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
-include rev3/events.mk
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
# Every configuration is rebuilt in one make, so that builds run side by
# side as far as their inputs allow and no two makes walk the same content
# stamps. The lanes of revisions 2.0 and 3.0 take their pins from release
# 1.0's lane, and ECO 1 starts from the released top.
SIGNOFF_CONFIGS := $(LEVELS) dpd_top_eco1 dpd_lane_rev2 dpd_top_rev2 dpd_lane_rev3 dpd_top_rev3
SIGNOFF_CHECKS  := check check-eco check-rev2 check-rev3 check-frozen
SIGNOFF_LOGS    := $(BUILD)/signoff-checks
FLOW_SIGNOFF_TARGETS_eco1 ?=
FLOW_SIGNOFF_TARGETS_rev2 ?=
FLOW_SIGNOFF_TARGETS_rev3 ?=

# One sign-off run of SIGNOFF_CORES threads beside two layout stages of four
SIGNOFF_JOBS    := 3

# A top's sign-off run may take most of the machine's memory, so the runs
# go one at a time by default, lanes first and the grade first of each
# kind. Runs with --record all write runs/signoff.csv and never overlap.
SIGNOFF_AT_ONCE ?= 1
signoff_at_once  = $(if $(filter --record,$(SIGNOFF_FLAGS)),1,$(SIGNOFF_AT_ONCE))
SIGNOFF_ORDER   := dpd_lane dpd_lane_rev3 dpd_lane_rev2 dpd_top_rev3 dpd_top dpd_top_eco1 dpd_top_rev2
SIGNOFF_TOPS    := $(filter dpd_top%,$(SIGNOFF_ORDER))

# Files that each run reads
SIGNOFF_BUILD_dpd_lane      = $(SYNTH_DIR)/dpd_lane/synth.v $(FLOW_SIGNOFF_TARGETS_dpd_lane)
SIGNOFF_BUILD_dpd_top       = $(SYNTH_DIR)/dpd_top/synth.v $(FLOW_SIGNOFF_TARGETS_dpd_top)
SIGNOFF_BUILD_dpd_top_eco1  = $(ECO1_SYNTH_DIR)/synth.v $(FLOW_SIGNOFF_TARGETS_eco1)
SIGNOFF_BUILD_dpd_lane_rev2 = $(filter-out $(REV2_LAYOUT_dpd_top)/%,$(FLOW_SIGNOFF_TARGETS_rev2))
SIGNOFF_BUILD_dpd_top_rev2  = $(FLOW_SIGNOFF_TARGETS_rev2)
SIGNOFF_BUILD_dpd_lane_rev3 = $(filter-out $(REV3_LAYOUT_dpd_top)/%,$(FLOW_SIGNOFF_TARGETS_rev3))
SIGNOFF_BUILD_dpd_top_rev3  = $(FLOW_SIGNOFF_TARGETS_rev3)
SIGNOFF_BUILDS              = $(foreach config,$(SIGNOFF_CONFIGS),$(SIGNOFF_BUILD_$(config)))
signoff_missing             = $(strip $(foreach name,dpd_lane dpd_top eco1 rev2 rev3,$(if $(FLOW_SIGNOFF_TARGETS_$(name)),,$(name))))

# ----------------------------------------------------------------------------
# Order of the runs
# ----------------------------------------------------------------------------
$(foreach config,$(SIGNOFF_CONFIGS),$(eval signoff-run-$(config): $(SIGNOFF_BUILD_$(config))))

# A top's run reads its lane's report. It starts once every layout is
# built, so that no layout shares the machine with it.
signoff-run-dpd_top signoff-run-dpd_top_eco1: signoff-run-dpd_lane
signoff-run-dpd_top_rev2: signoff-run-dpd_lane_rev2
signoff-run-dpd_top_rev3: signoff-run-dpd_lane_rev3
$(addprefix signoff-run-,$(SIGNOFF_TOPS)): | $(SIGNOFF_BUILDS)

# Each run waits for the one that many places before it in the order.
signoff_window :=
define signoff_after
$(if $(word $(signoff_at_once),$(signoff_window)),signoff-run-$(1): | signoff-run-$(firstword $(signoff_window)))
signoff_window := $(wordlist $(if $(word $(signoff_at_once),$(signoff_window)),2,1),$(signoff_at_once),$(signoff_window)) $(1)
endef
$(foreach config,$(SIGNOFF_ORDER),$(eval $(call signoff_after,$(config))))

# The project's checks follow the last run.
$(addprefix signoff-check-,$(SIGNOFF_CHECKS)): | $(addprefix signoff-run-,$(SIGNOFF_CONFIGS))

# ----------------------------------------------------------------------------
# Runs and checks
# ----------------------------------------------------------------------------
.PHONY: signoff-all
signoff-all: $(addprefix signoff-run-,$(SIGNOFF_ORDER)) $(addprefix signoff-check-,$(SIGNOFF_CHECKS))

# The grade being released is judged against the release bars, unless the
# runs record their figures.
SIGNOFF_RELEASE ?= dpd_lane_rev3 dpd_top_rev3
signoff_flags    = $(SIGNOFF_FLAGS) $(if $(filter $(1),$(SIGNOFF_RELEASE)),$(if $(filter --record --release,$(SIGNOFF_FLAGS)),,--release))

signoff-run-%: FORCE
	@echo "signoff: $* started"
	@$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_CORES) $(call signoff_flags,$*) > $(BUILD)/signoff-$*.log 2>&1 || true
	@echo "signoff: $* ended, $$(tail -1 $(BUILD)/signoff-$*.log)"

signoff-check-%: FORCE
	@mkdir -p $(SIGNOFF_LOGS)
	@if $(MAKE) --no-print-directory $* > $(SIGNOFF_LOGS)/$*.log 2>&1; then echo passed; else echo FAILED; fi \
	  > $(SIGNOFF_LOGS)/$*.result
	@echo "signoff: $* $$(cat $(SIGNOFF_LOGS)/$*.result)"

# The reports follow in the order of the configurations, and the whole
# fails unless every run ends in SIGNOFF PASS and every check passes.
signoff:
	@test -z "$(signoff_missing)" || { echo "signoff: the flow defines no layout targets for $(signoff_missing)"; exit 1; }
	@rm -rf $(SIGNOFF_LOGS) $(foreach config,$(SIGNOFF_CONFIGS),$(BUILD)/signoff-$(config).log)
	@start=$$(date +%s); \
	$(MAKE) -k -j $(SIGNOFF_JOBS) --no-print-directory signoff-all || true; \
	failed=0; \
	for config in $(SIGNOFF_CONFIGS); do \
	  echo "=== signoff: $$config"; \
	  cat $(BUILD)/signoff-$$config.log 2>/dev/null || echo "signoff: $$config did not run"; \
	  tail -1 $(BUILD)/signoff-$$config.log 2>/dev/null | grep -q '^SIGNOFF PASS' || failed=1; \
	done; \
	for check in $(SIGNOFF_CHECKS); do \
	  echo "=== signoff: $$check"; \
	  cat $(SIGNOFF_LOGS)/$$check.log 2>/dev/null || echo "signoff: $$check did not run"; \
	  grep -qx passed $(SIGNOFF_LOGS)/$$check.result 2>/dev/null || failed=1; \
	done; \
	echo "signoff: $$(( $$(date +%s) - start )) s in all"; \
	exit $$failed

# Unit tests of the bit-exact reference model
model:
	@python3 model/test_dpd_model.py

# ============================================================================
# Continuous integration
# ============================================================================
CI_DIR         := $(BUILD)/ci

# Steps in the order of the report
CI_STEPS       := model $(addprefix bench-,$(LEVELS)) check-scripts flow-slack-scripts check-hold-scripts \
                  check-eco-scripts power-scripts eco-src eco-bench eco-model eco-formal eco-formal-scripts eco-sim eco-legacy eco-legacy-scripts \
                  eco-overlap-scripts formal-lane formal-lane-scripts formal-top formal-top-scripts \
                  rev2-src $(addprefix rev2-bench-,$(LEVELS)) rev2-gates rev2-gates-scripts rev2-gates-mutants rev2-overlaps rev2-overlaps-scripts \
                  formal-lane-rev2 formal-lane-rev2-scripts formal-top-rev2 formal-top-rev2-scripts \
                  rev2-pins-scripts rev2-gate-duty-scripts check-frozen check-frozen-scripts \
                  rev3-src $(addprefix rev3-bench-,$(LEVELS)) rev3-gates rev3-gates-scripts rev3-gates-mutants \
                  rev3-overlaps-miss rev3-overlaps-miss-scripts rev3-overlaps-own rev3-overlaps-own-scripts \
                  rev3-events rev3-events-scripts rev3-events-mutant \
                  formal-lane-rev3 formal-lane-rev3-scripts formal-top-rev3 formal-top-rev3-scripts \
                  ci-lane-pins lane-final-rev3 rev3-pins equiv-rev3-dpd_lane check-lane-clocks-scripts \
                  check-scan-shift-scripts layout-top-rev3 check-floorplan-rev3 ci-flow-rev3 equiv-rev3-dpd_top rev3-limits-scripts \
                  equiv-copies-scripts

# Left out: the layouts of the released revisions with the checks that
# read them, whose inputs check-frozen covers
CI_LEFT_OUT    := synth lane-final layout-top ci-flow ci-floorplan $(addprefix early-,$(LEVELS)) \
                  $(addprefix equiv-,$(LEVELS)) $(filter-out $(CI_STEPS),$(CHECK_TARGETS)) \
                  eco-layout lane-final-rev2 rev2-pins layout-top-rev2

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
# The copies of the RTL and release 1.0's lane pins come first, since most
# steps read them. The grade's layouts then run in a make of their own,
# beside a make of the other steps: a make that waits for a free slot holds
# back every step that its walk has not reached yet, and the grade's top
# must start routing as soon as it is placed.
CI_FIRST       := ci-lane-pins eco-src rev2-src rev3-src
CI_CHAIN       := lane-final-rev3 layout-top-rev3 ci-flow-rev3 equiv-rev3-dpd_top rev3-limits-scripts
CI_BESIDE      := rev3-pins equiv-rev3-dpd_lane check-lane-clocks-scripts check-scan-shift-scripts rev3-overlaps-own \
                  check-floorplan-rev3
CI_OTHERS      := $(filter-out $(CI_FIRST) $(CI_CHAIN) $(CI_BESIDE),$(CI_STEPS))
CI_BENCHES     := $(foreach prefix,rev3-bench- bench- rev2-bench-,$(prefix)dpd_top) eco-bench \
                  $(foreach prefix,rev3-bench- bench- rev2-bench-,$(prefix)dpd_lane)
CI_LONG        := $(CI_BENCHES) formal-lane-scripts formal-lane formal-lane-rev2 formal-lane-rev3 rev3-gates

# ----------------------------------------------------------------------------
# Threads
# ----------------------------------------------------------------------------
# The layout stages fix four threads in their settings. The chain's make
# runs two recipes at once, a layout stage beside a step of at most three
# threads or two of the lane's views. The other make runs five steps: the
# benches at two threads and every other step at one. So at most
# 4 + 3 + 4 x 2 + 1 = 16 threads run, of which the router's four keep
# about 1.6 cores busy, and 7 while the first steps run.
CI_FIRST_JOBS  := 4
CI_CHAIN_JOBS  := 2
CI_OTHER_JOBS  := 5
CI_LAYOUTS     := ci-lane-pins lane-final-rev3 layout-top-rev3 ci-flow-rev3
CI_LAYOUT_THREADS := SYNTH_THREADS=4 PNR_THREADS=4
CI_BESIDE_THREADS := EQUIV_THREADS=3 CHECK_THREADS=2 SIM_THREADS=3
CI_BENCH_THREADS  := SIGNOFF_CORES=2 SIM_THREADS=1
CI_OTHER_THREADS  := SIGNOFF_CORES=1 SIM_THREADS=1
ci_threads     = $(if $(filter $(1),$(CI_LAYOUTS)),$(CI_LAYOUT_THREADS),$(if $(filter $(1),$(CI_CHAIN) $(CI_BESIDE)),\
                   $(CI_BESIDE_THREADS),$(if $(filter $(CI_BENCHES),$(1)),$(CI_BENCH_THREADS),$(CI_OTHER_THREADS))))

# ----------------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------------
# Each build step takes the files of the steps before it as they are
# (make -o), and every other step takes all of them, so that no two makes
# walk the same content stamps at once.
CI_BUILT_FIRST := $(ECO_DESIGN) $(REV2_DESIGN_dpd_lane) $(REV2_DESIGN_dpd_top) \
                  $(REV3_DESIGN_dpd_lane) $(REV3_DESIGN_dpd_top) $(BUILD)/dpd_lane/dpd_lane.lef
CI_BUILT_LANE  := $(REV3_SYNTH)/dpd_lane/synth.v $(REV3_LAYOUT_dpd_lane)/final.odb \
                  $(REV3_LAYOUT_dpd_lane)/final.gds $(REV3_LANE_VIEWS) $(REV3_LAYOUT_dpd_lane)/insertion.txt
CI_BUILT_PLACE := $(REV3_SYNTH)/dpd_top/synth.v $(REV3_LAYOUT_dpd_top)/place.odb
CI_BUILT       := $(CI_BUILT_FIRST) $(CI_BUILT_LANE) $(CI_BUILT_PLACE) $(REV3_LAYOUT_dpd_top)/final.odb
CI_BUILD_STEPS := $(CI_FIRST) $(CI_LAYOUTS)

CI_SETTINGS_rev3-src        := -o $(REV2_DESIGN_dpd_top)
CI_SETTINGS_lane-final-rev3 := $(addprefix -o ,$(CI_BUILT_FIRST))
CI_SETTINGS_layout-top-rev3 := $(addprefix -o ,$(CI_BUILT_FIRST) $(CI_BUILT_LANE))
CI_SETTINGS_ci-flow-rev3    := $(addprefix -o ,$(CI_BUILT_FIRST) $(CI_BUILT_LANE) $(CI_BUILT_PLACE))

# A proof that ends by its time-out fails. Beside the layouts and benches a
# mutant's proof took over the default 150 s once, so CI gives each 600 s.
$(foreach step,$(filter formal-%,$(CI_STEPS)),$(eval CI_SETTINGS_$(step) := PROOF_TIMEOUT_S=600))

# ECO 1's legacy judge and its bad inputs read one folder of bench runs,
# which each make of theirs would empty and fill again. Side by side, a run
# of one once lost its verdict to the other's, so the bad inputs wait for
# the judge's step (see Order) and take its runs as they are.
CI_SETTINGS_eco-legacy-scripts := -o $(ECO_LEGACY_DIR)/runs.txt

# The lane's bad inputs are made from the grade's lane, in a folder of
# their own.
CI_LANE_CHECKS := $(CHECK_REV3_INPUTS) 'CHECK_LANE_CONSTRAINTS=$(CHECK_REV3_LANE_SDC)' CHECKS_DIR=$(CI_DIR)/checks
CI_SETTINGS_check-lane-clocks-scripts := $(CI_LANE_CHECKS)
CI_SETTINGS_check-scan-shift-scripts  := $(CI_LANE_CHECKS)

# ----------------------------------------------------------------------------
# Steps of their own
# ----------------------------------------------------------------------------
.PHONY: ci-first ci-chain ci-others ci-lane-pins ci-flow-rev3 ci-flow-missing ci-floorplan-missing

# The grade's lane copies its pins from release 1.0's abstract. That
# abstract holds the outline, the pins and obstructions over the whole die,
# which no stage after the power grid changes, so written from the power
# grid stage it equals the one from the final layout byte for byte.
ci-lane-pins: $(BUILD)/dpd_lane/pdn.odb
	@rm -rf $(CI_DIR)/lane-pins
	@mkdir -p $(CI_DIR)/lane-pins
	@cp $(BUILD)/dpd_lane/pdn.odb $(CI_DIR)/lane-pins/final.odb
	@LAYOUT_BUILD=$(CURDIR)/$(CI_DIR)/lane-pins $(PNR_RUN) flow/dpd_lane/abstract.tcl > $(CI_DIR)/lane-pins/abstract.log 2>&1 \
	  || { tail -20 $(CI_DIR)/lane-pins/abstract.log; exit 1; }
	@cmp -s $(CI_DIR)/lane-pins/dpd_lane.lef $(BUILD)/dpd_lane/dpd_lane.lef \
	  || cp $(CI_DIR)/lane-pins/dpd_lane.lef $(BUILD)/dpd_lane/dpd_lane.lef
	@echo "ci-lane-pins: $(BUILD)/dpd_lane/dpd_lane.lef written from the power grid stage"

# The grade through routing at both levels. Routing stops on DRC
# violations, and negative slack fails unless signoff/pending lists it.
ci-flow-rev3: $(REV3_LAYOUT_dpd_lane)/final.odb $(REV3_LAYOUT_dpd_top)/final.odb
	@failed=0; \
	$(PYTHON) scripts/flow_slack.py dpd_lane_rev3 $(REV3_LAYOUT_dpd_lane)/reports/eco.slack || failed=1; \
	$(PYTHON) scripts/flow_slack.py dpd_top_rev3 $(REV3_LAYOUT_dpd_top)/reports/final.slack || failed=1; \
	exit $$failed

# The grade's routed netlists against its RTL, each lane in the top a
# black box with the grade lane's pins. The proof found no relation between
# the top's registers while the layout's copies of each clock gate stood
# apart from their gate, so each copy is folded into its gate once its
# clock, enable and test enable are seen to come from the gate's own nets.
equiv-rev3-%: LANE_LIBERTY = $(REV3_LANE_LIBERTY)
equiv-rev3-%: EQUIV_MERGE_COPIES = 1
equiv-rev3-%: FORCE
	@$(call equiv_run,$*,$(REV3_LAYOUT_$*)/final.v,$(REV3_SYNTH)/$*/stages,$(BUILD)/equiv/$*_rev3,$(REV3_RTL_$*))

# The fold on a copy fed alike, which must merge, and on one whose enable
# has another source, which must fail
.PHONY: equiv-copies-scripts
equiv-copies-scripts:
	@mkdir -p $(BUILD)/equiv/copies
	@python3 tools/netlist_copy.py --top top --merge-gate-copies tests/cases/gate_copy_fed_alike.v \
	  $(BUILD)/equiv/copies/alike.v | grep -q 'gate copies merged 1$$' \
	  || { echo "equiv-copies-scripts: the copy fed alike was not merged"; exit 1; }
	@if python3 tools/netlist_copy.py --top top --merge-gate-copies tests/cases/gate_copy_enable_differs.v \
	     $(BUILD)/equiv/copies/differs.v > $(BUILD)/equiv/copies/differs.log 2>&1; then \
	  echo "equiv-copies-scripts: the copy with another enable was merged"; exit 1; \
	fi
	@grep -q 'takes ENA from test, its gate from enable' $(BUILD)/equiv/copies/differs.log \
	  || { echo "equiv-copies-scripts: the copy with another enable failed for another reason"; \
	       cat $(BUILD)/equiv/copies/differs.log; exit 1; }
	@echo "equiv-copies-scripts: the copy fed alike merged, and the copy with another enable was refused"

# Release 1.0's layout through routing with its routed slack, and its
# floorplan check
ci-flow: $(or $(FLOW_CI_TARGETS),ci-flow-missing)
ci-flow-missing:
	@echo "ci-flow: the flow defines no layout targets"; exit 1

ci-floorplan: $(or $(FLOORPLAN_CHECK),ci-floorplan-missing)
ci-floorplan-missing:
	@echo "ci-floorplan: the flow defines no floorplan check"; exit 1

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------
ci-step-rev3-src: ci-step-rev2-src
ci-step-eco-legacy-scripts: ci-step-eco-legacy
ci-step-layout-top-rev3: ci-step-lane-final-rev3
ci-step-ci-flow-rev3: ci-step-layout-top-rev3
ci-step-equiv-rev3-dpd_top ci-step-rev3-limits-scripts: ci-step-ci-flow-rev3

# The steps on the grade's lane and synthesized top wait for the top's
# placement, so that its routing finds the slot free.
$(addprefix ci-step-,$(CI_BESIDE)): ci-step-layout-top-rev3

ci-first: $(addprefix ci-step-,$(CI_FIRST))
ci-chain: $(addprefix ci-step-,$(CI_CHAIN) $(CI_BESIDE))
ci-others: $(addprefix ci-step-,$(filter $(CI_OTHERS),$(CI_LONG)) $(CI_OTHERS))

# ----------------------------------------------------------------------------
# Steps and report
# ----------------------------------------------------------------------------
# A failing check passes where signoff/pending lists it, as in make check.
ci_listed      = $(if $(filter $(1),$(filter-out %-scripts,$(CHECK_TARGETS))),grep -q '^$(1) ' signoff/pending,false)

# A step never fails its make, so that every step runs; the result file
# holds the verdict, the time taken and the start and end in the run.
ci-step-%: FORCE
	@mkdir -p $(CI_DIR)
	@start=$$(date +%s); origin=$${CI_START:-$$start}; \
	if $(MAKE) -k --no-print-directory $(if $(filter $*,$(CI_BUILD_STEPS)),,$(addprefix -o ,$(CI_BUILT))) \
	     $(call ci_threads,$*) $(CI_SETTINGS_$*) $* > $(CI_DIR)/$*.log 2>&1; then \
	  result=passed; \
	elif $(call ci_listed,$*); then \
	  result=passed; echo "check: $* fails and is listed in signoff/pending" >> $(CI_DIR)/$*.log; \
	else \
	  result=FAILED; \
	fi; \
	end=$$(date +%s); \
	echo "$$result $$((end - start)) $$((start - origin)) $$((end - origin))" > $(CI_DIR)/$*.result; \
	echo "ci: $* $$result after $$((end - start)) s, $$((start - origin)) s to $$((end - origin)) s into the run"

# Every step runs and the run fails if any step failed. The logs follow
# in the order of the steps.
ci:
	@rm -rf $(CI_DIR); mkdir -p $(CI_DIR)
	@start=$$(date +%s); export CI_START=$$start; \
	$(MAKE) -k -j $(CI_FIRST_JOBS) --no-print-directory ci-first || true; \
	$(MAKE) -k -j $(CI_CHAIN_JOBS) --no-print-directory ci-chain & chain=$$!; \
	$(MAKE) -k -j $(CI_OTHER_JOBS) --no-print-directory ci-others || true; \
	wait $$chain || true; \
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
	echo "ci: left out: $(CI_LEFT_OUT)"; \
	echo "ci: $$(( $$(date +%s) - start )) s in all"; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
