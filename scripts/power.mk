# ----------------------------------------------------------------------------
# power.mk : power runs and their breakdown by unit
# ----------------------------------------------------------------------------

.PHONY: power-runs power-breakdown power-scripts

POWER_LEVELS   := dpd_lane dpd_top dpd_top_eco1 dpd_lane_rev2 dpd_top_rev2
POWER_RUNS     ?= $(BUILD)/power-runs
POWER_DIR      := $(BUILD)/power
POWER_THREADS  := 4
POWER_KIT_LEFS  = $(wildcard $(FLOW_HOME)/platforms/asap7/lef/*.lef)
POWER_MODELS   := tb/cells/asap7_cells.sv tb/models/fakeregfile_64x64.sv \
                  tb/models/fakeram_256x128.sv tb/models/fakeram7_256x32.sv

# Top levels read their lane's own run and its abstract
power_lane      = $(if $(filter %_rev2,$(1)),dpd_lane_rev2,dpd_lane)
power_lane_args = $(if $(filter dpd_lane%,$(1)),,--lane-run $(POWER_RUNS)/$(call power_lane,$(1)))
power_lane_lef  = $(if $(filter %_rev2,$(1)),$(REV2_LAYOUT_dpd_lane),$(BUILD)/dpd_lane)/dpd_lane.lef
power_lefs      = $(POWER_KIT_LEFS) $(if $(filter dpd_lane%,$(1)),,$(call power_lane_lef,$(1)))
power_limits    = signoff/$(if $(filter dpd_lane%,$(1)),dpd_lane,dpd_top).limits.toml
power_design    = $(if $(filter dpd_top_eco1,$(1)),$(ECO_DESIGN),$(if $(filter %_rev2,$(1)),$(REV2_DESIGN_$(1:_rev2=))))
power_rtl       = $(if $(call power_design,$(1)),$(shell python3 scripts/design_list.py $(call power_design,$(1)) files),$(RTL_$(1)))

# ============================================================================
# Power check alone, on layouts that make signoff built
# ============================================================================
power-runs:
	@for level in $(POWER_LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only power -j 2 --out $(POWER_RUNS)/$$level > $(POWER_RUNS)-$$level.log 2>&1 || true; \
	  tail -1 $(POWER_RUNS)-$$level.log; \
	  grep -q '^PASS  power' $(POWER_RUNS)-$$level.log || { echo "power-runs: the power check of $$level did not pass"; exit 1; }; \
	done

# ============================================================================
# Breakdown of each level
# ============================================================================
power-breakdown: $(addprefix $(POWER_DIR)/,$(addsuffix /registers.txt,$(POWER_LEVELS)))

$(POWER_DIR)/%/clock_pins.tsv: $(POWER_RUNS)/%/report.json scripts/power_clock_pins.tcl
	@mkdir -p $(@D)
	@POWER_RUN=$(POWER_RUNS)/$* POWER_TABLE=$@ openroad -no_splash -no_init -threads $(POWER_THREADS) \
	  -exit scripts/power_clock_pins.tcl > $(@D)/clock_pins.log 2>&1 \
	  || { tail -5 $(@D)/clock_pins.log; echo "power: clock pins of $* failed"; exit 1; }

$(POWER_DIR)/dpd_top_eco1/enables.json: $(ECO_DESIGN)
$(POWER_DIR)/dpd_lane_rev2/enables.json $(POWER_DIR)/dpd_top_rev2/enables.json: $(REV2_DESIGN_dpd_top)
$(POWER_DIR)/%/enables.json: scripts/power_enables.tcl
	@mkdir -p $(@D)
	@POWER_TOP=$(if $(filter dpd_lane%,$*),dpd_lane,dpd_top) POWER_RTL="$(call power_rtl,$*)" \
	  POWER_MODELS="$(POWER_MODELS)" POWER_JSON=$@ yosys -q -c scripts/power_enables.tcl > $(@D)/enables.log 2>&1 \
	  || { tail -5 $(@D)/enables.log; echo "power: enables of $* failed"; exit 1; }

$(POWER_DIR)/%/breakdown.txt: $(POWER_DIR)/%/clock_pins.tsv scripts/power_breakdown.py
	@python3 scripts/power_breakdown.py $* --run $(POWER_RUNS)/$* $(call power_lane_args,$*) \
	  --limits $(call power_limits,$*) --lef $(call power_lefs,$*) --registers $< --out $(@D) > $@.new \
	  || { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@echo "power: $@"

$(POWER_DIR)/%/registers.txt: $(POWER_DIR)/%/breakdown.txt $(POWER_DIR)/%/enables.json scripts/power_registers.py
	@python3 scripts/power_registers.py --run $(POWER_RUNS)/$* --lef $(call power_lefs,$*) \
	  --clock-pins $(@D)/clock_pins.tsv --owners $(@D)/owners.tsv --enables $(@D)/enables.json \
	  --groups 25 > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@echo "power: $@"

# ============================================================================
# Bad input
# ============================================================================
# A row that lacks two columns must stop the breakdown.
power-scripts:
	@mkdir -p $(POWER_DIR)/cases
	@if python3 scripts/power_breakdown.py dpd_lane --run $(POWER_DIR)/cases --instances tests/cases/power_unparsed.tsv \
	     --limits signoff/dpd_lane.limits.toml --lef $(POWER_KIT_LEFS) > $(POWER_DIR)/cases/unparsed.log 2>&1; then \
	  echo "power-scripts: power_breakdown.py passed an unparsed row"; exit 1; fi
	@grep -q 'FAIL: tests/cases/power_unparsed.tsv line 4 unparsed' $(POWER_DIR)/cases/unparsed.log \
	  || { cat $(POWER_DIR)/cases/unparsed.log; echo "power-scripts: power_breakdown.py failed for another reason"; exit 1; }
	@echo "power-scripts: power_breakdown.py failed on the unparsed row"
