# ----------------------------------------------------------------------------
# checks.mk : flat timing, scan shift, clocks, hold buffers, ECO top
# ----------------------------------------------------------------------------

CHECKS_DIR             := $(BUILD)/checks
CHECK_THREADS          := 2
CHECK_TIMEOUT_S        := 1800
HOLD_MAX_PCT           := 7

.PHONY: check-flat check-scan-shift check-top-clocks check-hold
.PHONY: check-flat-scripts check-scan-shift-scripts check-top-clocks-scripts check-hold-scripts
.PHONY: check-lane-clocks check-lane-clocks-scripts
.PHONY: check-scan-shift-top check-hold-top check-cells-top check-floorplan-top check-eco check-eco-scripts

check-flat check-top-clocks check-flat-scripts check-top-clocks-scripts: PNR_THREADS := $(CHECK_THREADS)
check-lane-clocks check-lane-clocks-scripts: PNR_THREADS := $(CHECK_THREADS)
check-scan-shift check-scan-shift-scripts check-scan-shift-top: SIM_THREADS := $(CHECK_THREADS)

# ============================================================================
# Inputs
# ============================================================================

# The final layouts of both levels; a check of an earlier stage names its
# files and sets CHECK_LAYOUTS empty, so that make builds nothing.
CHECK_LAYOUTS          ?= $(BUILD)/dpd_lane/final.odb $(BUILD)/dpd_top/final.odb
CHECK_NETLIST_dpd_lane ?= $(BUILD)/dpd_lane/final.v
CHECK_SPEF_dpd_lane    ?= $(BUILD)/dpd_lane/final.spef
CHECK_CHAINS_dpd_lane  ?= $(BUILD)/dpd_lane/reports/scan_chains.txt
CHECK_NETLIST_dpd_top  ?= $(BUILD)/dpd_top/final.v
CHECK_SPEF_dpd_top     ?= $(BUILD)/dpd_top/final.spef
CHECK_CHAINS_dpd_top   ?= $(BUILD)/dpd_top/reports/scan_chains.txt
CHECK_DATABASE_dpd_top ?= $(BUILD)/dpd_top/final.odb
CHECK_DEF_dpd_top      ?= $(BUILD)/dpd_top/final.def

# Settings that name other constraints for the clock checks of each level
CHECK_LANE_CONSTRAINTS  ?=
CHECK_TOP_CONSTRAINTS   ?=

# The lane's layout and the folder of its abstract and timing views
CHECK_DATABASE_dpd_lane ?= $(BUILD)/dpd_lane/final.odb
CHECK_DEF_dpd_lane      ?= $(BUILD)/dpd_lane/final.def
CHECK_LANE_VIEWS        ?= $(BUILD)/dpd_lane

# ============================================================================
# Flat timing
# ============================================================================

FLAT_MODES             := func shift
FLAT_CORNERS           := slow typical fast
FLAT_SHOWN             := ' (parasitics|registers|setup|hold):| levels |^flat_timing'

# $(call flat_run,LEVEL,MODE,CORNER,STEM,SETTINGS): report STEM.txt, log STEM.log
flat_run               = FLAT_LEVEL=$(1) FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_THREADS=$(CHECK_THREADS) \
                       FLAT_NETLIST=$(CHECK_NETLIST_$(1)) FLAT_SPEF=$(CHECK_SPEF_$(1)) \
                       FLAT_LANE_NETLIST=$(CHECK_NETLIST_dpd_lane) FLAT_LANE_SPEF=$(CHECK_SPEF_dpd_lane) \
                       FLAT_REPORT=$(4).txt $(5) \
                       timeout $(CHECK_TIMEOUT_S) $(PNR_RUN) scripts/flat_timing.tcl > $(4).log 2>&1

# Every mode and corner is timed, and the check passes when each session
# ends with its own PASS.
check-flat: $(CHECK_LAYOUTS)
	@mkdir -p $(CHECKS_DIR)/flat
	@passed=0; failed=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    stem=$(CHECKS_DIR)/flat/dpd_top.$$mode.$$corner; \
	    log=$$stem.log; \
	    if $(call flat_run,dpd_top,$$mode,$$corner,$$stem,) && grep -q '^flat_timing: PASS' $$log; then \
	      passed=$$((passed + 1)); \
	    else \
	      failed=$$((failed + 1)); \
	      grep -q '^flat_timing' $$log || { echo "flat_timing: FAIL: dpd_top $$mode $$corner ended early"; tail -5 $$log; }; \
	    fi; \
	    grep -hE $(FLAT_SHOWN) $$log || true; \
	  done; \
	done; \
	echo "check-flat: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Each bad input must fail for its own reason: a missing lane SPEF, a lane
# SPEF cut to its first thousand nets, a lane clocked late, and lane
# budgets that the top's arrivals break.
check-flat-scripts: $(CHECK_LAYOUTS)
	@mkdir -p $(CHECKS_DIR)/flat
	@if $(call flat_run,dpd_top,func,slow,$(CHECKS_DIR)/flat/missing_spef,FLAT_LANE_SPEF=$(CHECKS_DIR)/flat/missing.spef); then \
	  echo "check-flat-scripts: flat_timing.tcl passed without the lane SPEF"; exit 1; fi
	@grep '^flat_timing: FAIL: .* is missing' $(CHECKS_DIR)/flat/missing_spef.log
	@awk '/^\*D_NET/ { nets++ } nets <= 1000' $(CHECK_SPEF_dpd_lane) > $(CHECKS_DIR)/flat/cut.spef
	@if $(call flat_run,dpd_lane,func,typical,$(CHECKS_DIR)/flat/cut_spef,FLAT_SPEF=$(CHECKS_DIR)/flat/cut.spef); then \
	  echo "check-flat-scripts: flat_timing.tcl passed a lane SPEF without most nets"; exit 1; fi
	@grep '^flat_timing: FAIL: .* loaded drivers have no parasitics' $(CHECKS_DIR)/flat/cut_spef.log
	@if $(call flat_run,dpd_top,func,slow,$(CHECKS_DIR)/flat/late_lane,FLAT_CASE=tests/cases/flat_late_lane.tcl); then \
	  echo "check-flat-scripts: flat_timing.tcl passed a late lane"; exit 1; fi
	@grep '^flat_timing: FAIL: .* across the levels' $(CHECKS_DIR)/flat/late_lane.log
	@if $(call flat_run,dpd_top,shift,fast,$(CHECKS_DIR)/flat/tight_budgets,FLAT_LANE_BUDGETS=tests/cases/flat_tight_budgets.toml); then \
	  echo "check-flat-scripts: flat_timing.tcl passed lane windows outside their budgets"; exit 1; fi
	@grep '^flat_timing: FAIL: .* lane inputs fch_\* change .* earlier than their budget' $(CHECKS_DIR)/flat/tight_budgets.log
	@echo "check-flat-scripts: every flat timing case failed on its bad input"

# ============================================================================
# Scan shift
# ============================================================================

SCAN_LIBERTY           := $(foreach view,AO_RVT_TT_nldm_211120.lib.gz INVBUF_RVT_TT_nldm_220122.lib.gz \
                          OA_RVT_TT_nldm_211120.lib.gz SIMPLE_RVT_TT_nldm_211120.lib.gz SEQ_RVT_TT_nldm_220123.lib,\
                          $(ASAP7_LIB_DIR)/asap7sc7p5t_$(view))
SCAN_MODELS_dpd_lane   := tb/models/fakeregfile_64x64.sv
SCAN_MODELS_dpd_top    := tb/models/fakeregfile_64x64.sv tb/models/fakeram_256x128.sv tb/models/fakeram7_256x32.sv
SCAN_BENCH             := tb/scan/scan_shift_tb.sv

# $(call scan_prepare,LEVEL,OUT_DIR,SETTINGS)
scan_prepare           = $(PYTHON) scripts/scan_shift.py $(1) $(2) \
                         --netlist $(CHECK_NETLIST_$(1)) --chains $(CHECK_CHAINS_$(1)) \
                         $(if $(filter dpd_top,$(1)),--lane-netlist $(CHECK_NETLIST_dpd_lane) --lane-chains $(CHECK_CHAINS_dpd_lane)) \
                         --liberty $(SCAN_LIBERTY) --models $(SCAN_MODELS_$(1)) --bench $(SCAN_BENCH) $(3)

# A level passes when the bench prints SCAN PASS and never SCAN FAIL.
# $(call scan_check,LEVEL,OUT_DIR,SETTINGS)
scan_check             = mkdir -p $(2); \
                       if $(call scan_prepare,$(1),$(2),$(3)) > $(2)/prepare.log 2>&1 \
                          && timeout $(CHECK_TIMEOUT_S) $(call sim_run,$(2)/files.f,scan_shift_tb,1,,$(2)/sim.log) \
                          && grep -q '^SCAN PASS' $(2)/sim.log && ! grep -q 'SCAN FAIL' $(2)/sim.log; then \
                         echo "scan $(1): $$(grep -h '^SCAN PASS' $(2)/sim.log)"; \
                       else \
                         cat $(2)/prepare.log; grep -hE 'FAIL' $(2)/sim.log 2>/dev/null; false; \
                       fi

check-scan-shift: $(CHECK_LAYOUTS)
	@failed=0; \
	{ $(call scan_check,dpd_lane,$(CHECKS_DIR)/scan/dpd_lane,); } || failed=1; \
	{ $(call scan_check,dpd_top,$(CHECKS_DIR)/scan/dpd_top,); } || failed=1; \
	exit $$failed

# The bad netlists are made from the lane's: one scan input cut open, and
# one flop taken off its chain. A missing stitch report must fail too.
check-scan-shift-scripts: $(CHECK_LAYOUTS)
	@if { $(call scan_check,dpd_lane,$(CHECKS_DIR)/scan/cut,--break cut); } > /dev/null; then \
	  echo "check-scan-shift-scripts: the bench passed a chain with a cut link"; exit 1; fi
	@grep 'FAIL: .* unknown bits at scan_out' $(CHECKS_DIR)/scan/cut/sim.log
	@if { $(call scan_check,dpd_lane,$(CHECKS_DIR)/scan/skip,--break skip); } > /dev/null; then \
	  echo "check-scan-shift-scripts: the bench passed a chain one flop short"; exit 1; fi
	@grep 'FAIL: the pattern comes out after' $(CHECKS_DIR)/scan/skip/sim.log
	@if { $(call scan_check,dpd_lane,$(CHECKS_DIR)/scan/no_chains,--chains $(CHECKS_DIR)/scan/missing.txt); } > /dev/null; then \
	  echo "check-scan-shift-scripts: scan_shift.py ran without the stitch report"; exit 1; fi
	@grep '^scan_shift: FAIL: .* is missing' $(CHECKS_DIR)/scan/no_chains/prepare.log
	@echo "check-scan-shift-scripts: every scan shift case failed on its bad input"

# ============================================================================
# Clocks
# ============================================================================

CLOCKS_DIR             := $(CHECKS_DIR)/clocks
LANE_CLOCK_REPORT      := $(CLOCKS_DIR)/lane.clocks

# $(call lane_clocks_run,LOG,SETTINGS): report LOG with .clocks
lane_clocks_run        = CLOCK_DATABASE=$(CHECK_DATABASE_dpd_lane) CLOCK_SPEF=$(CHECK_SPEF_dpd_lane) \
                       CLOCK_REPORT=$(basename $(1)).clocks $(CHECK_LANE_CONSTRAINTS) $(2) \
                       timeout $(CHECK_TIMEOUT_S) $(PNR_RUN) scripts/lane_clocks.tcl > $(1) 2>&1

# $(call top_clocks_run,LOG,SETTINGS): report LOG with .clocks
top_clocks_run         = CLOCK_DATABASE=$(CHECK_DATABASE_dpd_top) CLOCK_SPEF=$(CHECK_SPEF_dpd_top) \
                       CLOCK_LANE_REPORT=$(LANE_CLOCK_REPORT) LAYOUT_LANE=$(CHECK_LANE_VIEWS) \
                       CLOCK_REPORT=$(basename $(1)).clocks $(CHECK_TOP_CONSTRAINTS) $(2) \
                       timeout $(CHECK_TIMEOUT_S) $(PNR_RUN) scripts/top_clocks.tcl > $(1) 2>&1

CLOCK_SHOWN            := '^(slow|typical|fast) +(clk_|u_lane|lane pins)|^(lane|top)_clocks'

check-lane-clocks: $(CHECK_LAYOUTS)
	@mkdir -p $(CLOCKS_DIR)
	@$(call lane_clocks_run,$(CLOCKS_DIR)/lane.log,) \
	  || { grep -E $(CLOCK_SHOWN) $(CLOCKS_DIR)/lane.log || tail -5 $(CLOCKS_DIR)/lane.log; exit 1; }
	@grep -E $(CLOCK_SHOWN) $(CLOCKS_DIR)/lane.log

# The top places the lane's registers by the lane's report, which is
# written even where the lane misses a limit; check-lane-clocks judges it.
check-top-clocks: $(CHECK_LAYOUTS)
	@mkdir -p $(CLOCKS_DIR)
	@$(call lane_clocks_run,$(CLOCKS_DIR)/lane.log,) || test -s $(LANE_CLOCK_REPORT) \
	  || { grep -E '^lane_clocks' $(CLOCKS_DIR)/lane.log || tail -5 $(CLOCKS_DIR)/lane.log; exit 1; }
	@$(call top_clocks_run,$(CLOCKS_DIR)/top.log,) \
	  || { grep -E $(CLOCK_SHOWN) $(CLOCKS_DIR)/top.log || tail -5 $(CLOCKS_DIR)/top.log; exit 1; }
	@grep -E $(CLOCK_SHOWN) $(CLOCKS_DIR)/top.log

# One lane register clocked late, and a lane layout without its parasitics
check-lane-clocks-scripts: $(CHECK_LAYOUTS)
	@mkdir -p $(CLOCKS_DIR)
	@if $(call lane_clocks_run,$(CLOCKS_DIR)/lane_late_register.log,CLOCK_CASE=tests/cases/lane_clocks_late_register.tcl); then \
	  echo "check-lane-clocks-scripts: lane_clocks.tcl passed a late lane register"; exit 1; fi
	@grep '^lane_clocks: FAIL: clk_dsp skew .* at slow' $(CLOCKS_DIR)/lane_late_register.log
	@grep '^lane_clocks: FAIL: clk_scan skew .* at fast' $(CLOCKS_DIR)/lane_late_register.log
	@if $(call lane_clocks_run,$(CLOCKS_DIR)/lane_late_link.log,CLOCK_CASE=tests/cases/lane_clocks_late_link.tcl); then \
	  echo "check-lane-clocks-scripts: lane_clocks.tcl passed a late clk_link"; exit 1; fi
	@grep '^lane_clocks: FAIL: clk_link' $(CLOCKS_DIR)/lane_late_link.log
	@if $(call lane_clocks_run,$(CLOCKS_DIR)/lane_missing_spef.log,CLOCK_SPEF=$(CLOCKS_DIR)/missing.spef); then \
	  echo "check-lane-clocks-scripts: lane_clocks.tcl passed a layout without parasitics"; exit 1; fi
	@grep '^lane_clocks: FAIL: .* is missing' $(CLOCKS_DIR)/lane_missing_spef.log
	@echo "check-lane-clocks-scripts: every lane clock case failed on its bad input"

# A late lane clock pin, a late top register in each domain, a late lane
# report, a lane report that cannot be read and a layout without parasitics
check-top-clocks-scripts: $(CHECK_LAYOUTS)
	@mkdir -p $(CLOCKS_DIR)
	@$(call lane_clocks_run,$(CLOCKS_DIR)/lane.log,) || test -s $(LANE_CLOCK_REPORT) \
	  || { grep -E '^lane_clocks' $(CLOCKS_DIR)/lane.log; exit 1; }
	@if $(call top_clocks_run,$(CLOCKS_DIR)/late_lane.log,CLOCK_CASE=tests/cases/top_clocks_late_lane.tcl); then \
	  echo "check-top-clocks-scripts: top_clocks.tcl passed a late lane clock pin"; exit 1; fi
	@grep '^top_clocks: FAIL: clk_dsp reaches u_lane3/clk_dsp' $(CLOCKS_DIR)/late_lane.log
	@if $(call top_clocks_run,$(CLOCKS_DIR)/late_registers.log,CLOCK_CASE=tests/cases/top_clocks_late_registers.tcl); then \
	  echo "check-top-clocks-scripts: top_clocks.tcl passed late top registers"; exit 1; fi
	@for clock in clk_dsp clk_tlm clk_ring clk_scan; do \
	  grep "^top_clocks: FAIL: $$clock skew .* at the top at fast" $(CLOCKS_DIR)/late_registers.log; \
	done
	@if $(call top_clocks_run,$(CLOCKS_DIR)/late_report.log,CLOCK_LANE_REPORT=tests/cases/lane_clocks_late.clocks); then \
	  echo "check-top-clocks-scripts: top_clocks.tcl passed late lane registers"; exit 1; fi
	@grep '^top_clocks: FAIL: clk_dsp insertion .* in u_lane0 at slow, over 650' $(CLOCKS_DIR)/late_report.log
	@grep '^top_clocks: FAIL: clk_link insertion .* in u_lane0 at slow, over 765' $(CLOCKS_DIR)/late_report.log
	@grep '^top_clocks: FAIL: clk_dsp skew .* across the levels at slow' $(CLOCKS_DIR)/late_report.log
	@grep '^top_clocks: FAIL: clk_dsp reaches a top register .* under the floor' $(CLOCKS_DIR)/late_report.log
	@if $(call top_clocks_run,$(CLOCKS_DIR)/unparsed_report.log,CLOCK_LANE_REPORT=tests/cases/lane_clocks_unparsed.clocks); then \
	  echo "check-top-clocks-scripts: top_clocks.tcl passed a lane report that it cannot read"; exit 1; fi
	@grep '^top_clocks: FAIL: .* line not understood' $(CLOCKS_DIR)/unparsed_report.log
	@if $(call top_clocks_run,$(CLOCKS_DIR)/missing_spef.log,CLOCK_SPEF=$(CLOCKS_DIR)/missing.spef); then \
	  echo "check-top-clocks-scripts: top_clocks.tcl passed a layout without parasitics"; exit 1; fi
	@grep '^top_clocks: FAIL: .* is missing' $(CLOCKS_DIR)/missing_spef.log
	@echo "check-top-clocks-scripts: every top clock case failed on its bad input"

# ============================================================================
# Hold buffers
# ============================================================================

HOLD_DIR               := $(CHECKS_DIR)/hold
HOLD_REPORTS           := $(HOLD_DIR)/dpd_lane.txt $(HOLD_DIR)/dpd_top.txt
HOLD_LEFS_dpd_lane      = $(LANE_LEFS)
HOLD_LEFS_dpd_top       = $(filter-out %/dpd_lane.lef,$(TOP_LEFS)) $(CHECK_LANE_VIEWS)/dpd_lane.lef
HOLD_PARTITIONS_dpd_top := dpd_lane

# $(call hold_run,LEVEL,DEF,REPORT): the report also lists the port
# buffers by the input port behind each
hold_run               = $(PYTHON) scripts/hold_buffers.py $(2) --lef $(HOLD_LEFS_$(1)) --max-pct $(HOLD_MAX_PCT) \
                         $(if $(HOLD_PARTITIONS_$(1)),--partitions $(HOLD_PARTITIONS_$(1))) $(if $(3),--report $(3) --ports)

# Both levels are reported, each in a text file for the hand-off.
check-hold: $(CHECK_LAYOUTS)
	@failed=0; \
	$(call hold_run,dpd_lane,$(CHECK_DEF_dpd_lane),$(HOLD_DIR)/dpd_lane.txt) || failed=1; \
	$(call hold_run,dpd_top,$(CHECK_DEF_dpd_top),$(HOLD_DIR)/dpd_top.txt) || failed=1; \
	exit $$failed

# $(call hold_case,LEVEL,DEF,MESSAGE): the case must fail with MESSAGE
hold_case              = log=$(HOLD_DIR)/$(basename $(notdir $(2))).log; \
                         if $(call hold_run,$(1),$(2),) > $$log 2>&1; then \
                           echo "check-hold-scripts: hold_buffers.py passed $(2)"; exit 1; fi; \
                         grep '^hold_buffers: FAIL: .*$(3)' $$log

check-hold-scripts: $(CHECK_LANE_VIEWS)/dpd_lane.lef
	@mkdir -p $(HOLD_DIR)
	@$(call hold_case,dpd_lane,tests/cases/hold_heavy.def,of the cell area)
	@$(call hold_case,dpd_top,tests/cases/hold_top_heavy.def,of the cell area)
	@$(call hold_case,dpd_lane,tests/cases/hold_unnamed.def,no named cause)
	@$(call hold_case,dpd_lane,tests/cases/hold_unknown_cause.def,unknown cause)
	@$(call hold_case,dpd_top,tests/cases/hold_tree_undriven.def,no driver)
	@$(call hold_case,dpd_top,tests/cases/hold_macro_unloaded.def,no load)
	@$(call hold_case,dpd_lane,tests/cases/hold_unparsed.def,unparsed component)
	@$(call hold_case,dpd_top,tests/cases/hold_unparsed_net.def,unparsed net)
	@$(call hold_case,dpd_lane,$(HOLD_DIR)/missing.def,is missing)
	@echo "check-hold-scripts: every hold buffer case failed on its bad input"

# ============================================================================
# Top alone
# ============================================================================

# The top's checks on the files that CHECK_* name, for a top that changes
# while the lane stays as it is
check-scan-shift-top: $(CHECK_LAYOUTS)
	@$(call scan_check,dpd_top,$(CHECKS_DIR)/scan/dpd_top,)

check-hold-top: $(CHECK_LAYOUTS)
	@$(call hold_run,dpd_top,$(CHECK_DEF_dpd_top),$(HOLD_DIR)/dpd_top.txt)

check-cells-top: $(CHECK_LAYOUTS)
	@mkdir -p $(CHECKS_DIR)/cells
	@$(PYTHON) scripts/cell_report.py $(CHECK_NETLIST_dpd_top) --top dpd_top --limits signoff/dpd_top.limits.toml \
	  --macros $(sort $(MACROS_dpd_top) $(MACROS_dpd_lane)) --slvt-max-pct $(SLVT_MAX_PCT) \
	  | tee $(CHECKS_DIR)/cells/dpd_top.txt

# The routed DEF against the floorplan and scan targets, and the bad inputs
# made from it. The released tops hold the sample inputs of lanes 4 to 7 on
# the east edge, and the report names this as a departure from the
# requirements. A top held to the requirements sets CHECK_FLOORPLAN_SIDES
# empty.
CHECK_FLOORPLAN_SIDES  ?= --east-samples

check-floorplan-top: $(CHECK_LAYOUTS)
	@mkdir -p $(CHECKS_DIR)/floorplan
	@failed=0; \
	$(PYTHON) scripts/check_floorplan.py dpd_top $(CHECK_DEF_dpd_top) --lef $(CHECK_LANE_VIEWS)/dpd_lane.lef \
	  $(CHECK_FLOORPLAN_SIDES) | tee $(CHECKS_DIR)/floorplan/dpd_top.txt || failed=1; \
	$(PYTHON) scripts/check_floorplan.py dpd_top $(CHECK_DEF_dpd_top) --lef $(CHECK_LANE_VIEWS)/dpd_lane.lef \
	  $(CHECK_FLOORPLAN_SIDES) --bad-inputs $(CHECKS_DIR)/floorplan/bad_inputs \
	  | tee $(CHECKS_DIR)/floorplan/bad_inputs.txt || failed=1; \
	exit $$failed

# ============================================================================
# Functional ECO
# ============================================================================

# The ECO's routed top replaces the release top and the lane stays as
# released. The reports go to a folder of their own, so that the release's
# reports stay.
CHECK_ECO_LAYOUT       ?= $(BUILD)/dpd_top_eco1
CHECK_ECO_DIR          ?= $(BUILD)/checks/dpd_top_eco1
CHECK_ECO_TARGETS      := check-flat check-top-clocks check-hold-top check-scan-shift-top \
                          check-cells-top check-floorplan-top
CHECK_ECO_INPUTS        = CHECKS_DIR=$(CHECK_ECO_DIR) CHECK_LAYOUTS= \
                          CHECK_NETLIST_dpd_top=$(CHECK_ECO_LAYOUT)/final.v \
                          CHECK_SPEF_dpd_top=$(CHECK_ECO_LAYOUT)/final.spef \
                          CHECK_CHAINS_dpd_top=$(CHECK_ECO_LAYOUT)/reports/scan_chains.txt \
                          CHECK_DATABASE_dpd_top=$(CHECK_ECO_LAYOUT)/final.odb \
                          CHECK_DEF_dpd_top=$(CHECK_ECO_LAYOUT)/final.def

# Each check runs in a make call of its own with the ECO's files, and the
# target fails if any of them failed. Nothing is built here, so a missing
# file fails the check that reads it.
check-eco:
	@failed=0; start=$$(date +%s); \
	for target in $(CHECK_ECO_TARGETS); do \
	  if $(MAKE) --no-print-directory $$target $(CHECK_ECO_INPUTS); then \
	    echo "check-eco: $$target passed"; \
	  else \
	    echo "check-eco: $$target FAILED"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "check-eco: $$failed of $(words $(CHECK_ECO_TARGETS)) checks failed after $$(( $$(date +%s) - start )) s"; \
	test $$failed -eq 0

# The ECO's repair buffers carry its prefix. One without a cause and one
# with an unknown cause must fail, named ones count by their cause, and the
# ECO's gates named hold are no buffers.
check-eco-scripts:
	@mkdir -p $(HOLD_DIR)
	@$(call hold_case,dpd_lane,tests/cases/hold_eco_unnamed.def,no named cause)
	@$(call hold_case,dpd_lane,tests/cases/hold_eco_unknown_cause.def,unknown cause)
	@$(call hold_run,dpd_top,tests/cases/hold_eco_named.def,) > $(HOLD_DIR)/hold_eco_named.log 2>&1 \
	  || { tail -3 $(HOLD_DIR)/hold_eco_named.log; echo "check-eco-scripts: hold_buffers.py failed on named ECO buffers"; exit 1; }
	@grep -E '^added +2 hold buffers of 0\.13 um2 named eco1_\*$$' $(HOLD_DIR)/hold_eco_named.log
	@for cause in port macro shift; do grep -E "^$$cause +1 " $(HOLD_DIR)/hold_eco_named.log; done
	@grep -E '^crossing +2 +0\.13 ' $(HOLD_DIR)/hold_eco_named.log
	@grep -E '^total +3 ' $(HOLD_DIR)/hold_eco_named.log
	@echo "check-eco-scripts: ECO hold buffers are counted by cause, and fail without one"

CHECK_TARGETS += check-flat check-flat-scripts check-scan-shift check-scan-shift-scripts \
                 check-lane-clocks check-lane-clocks-scripts check-top-clocks check-top-clocks-scripts \
                 check-hold check-hold-scripts check-eco-scripts
