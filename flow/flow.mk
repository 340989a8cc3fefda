# ----------------------------------------------------------------------------
# flow.mk : layout stages, pictures and floorplan check of both levels
# ----------------------------------------------------------------------------

LAYOUT_LIBRARY := $(wildcard flow/lib/*.tcl) $(wildcard flow/scan/*.tcl) tools/pnr_hooks.tcl
PICTURE_TOOL   ?= openroad
PYTHON         ?= python3

.PHONY: layout layout-lane layout-top pictures check-floorplan

layout: layout-lane layout-top
layout-lane: $(BUILD)/dpd_lane/place.odb
layout-top: $(BUILD)/dpd_top/place.odb

# ============================================================================
# Stages
# ============================================================================

# A stage is redone when the content of its scripts or inputs changes, as
# its stamp tells. Every stage reads the level's constraints of both modes,
# and the top's stages the lane's views, so those count for each stage.
LAYOUT_INPUTS_dpd_lane = constraints/dpd_lane.func.sdc constraints/dpd_lane.shift.sdc
LAYOUT_INPUTS_dpd_top  = constraints/dpd_top.func.sdc constraints/dpd_top.shift.sdc $(LANE_VIEWS)

# $(call layout_stage,LEVEL,STAGE,INPUTS)
define layout_stage
$(STAMPS)/layout-$(1)-$(2).sha256: flow/$(1)/$(2).tcl flow/$(1)/setup.tcl $(LAYOUT_LIBRARY) $(3) $$(LAYOUT_INPUTS_$(1)) FORCE
	@$$(call content_stamp,$$@,flow/$(1)/$(2).tcl flow/$(1)/setup.tcl $(LAYOUT_LIBRARY) $(3) $$(LAYOUT_INPUTS_$(1)),$(PNR_THREADS))

$(BUILD)/$(1)/$(2).odb: $(STAMPS)/layout-$(1)-$(2).sha256
	@mkdir -p $(BUILD)/$(1)
	@echo "layout $(1): $(2)"
	@$(PNR_RUN) flow/$(1)/$(2).tcl > $(BUILD)/$(1)/$(2).log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/$(2).log; exit 1; }
	@grep -hE '^(stage .* saved|utilization|worst setup|scan:|outline|Total  )' $(BUILD)/$(1)/$(2).log
endef

include flow/dpd_lane/stages.mk
include flow/dpd_top/stages.mk
include flow/dpd_top_eco1/stages.mk

# ============================================================================
# Pictures
# ============================================================================

PICTURES       := $(foreach level,dpd_lane dpd_top,$(foreach stage,place final,$(BUILD)/pictures/$(level).$(stage).png))

pictures: $(PICTURES)

# doc/pictures/dpd_top_final.png is a copy of the top's final picture.
define layout_picture
$(BUILD)/pictures/%.$(1).png: $(BUILD)/%/$(1).odb flow/lib/picture.tcl
	@mkdir -p $(BUILD)/pictures
	@LAYOUT_DEF=$(BUILD)/$$*/$(1).def LAYOUT_PICTURE=$$@ QT_QPA_PLATFORM=offscreen \
	  $(PICTURE_TOOL) -exit -no_splash flow/lib/picture.tcl > $(BUILD)/pictures/$$*.$(1).log 2>&1 \
	  || { tail -20 $(BUILD)/pictures/$$*.$(1).log; exit 1; }
	@echo "picture $$@"
endef
$(foreach stage,place final,$(eval $(call layout_picture,$(stage))))

# ============================================================================
# Floorplan check
# ============================================================================

# Both levels are checked, and bad inputs made from each placed DEF must fail
# for their own reasons. Release 1.0 placed the sample inputs of lanes 4 to 7
# on the east edge, so its top is held to that side, which the check names
# as a departure from the requirements.
FLOORPLAN_TOP_SIDES := --east-samples

check-floorplan: $(BUILD)/dpd_lane/place.odb $(BUILD)/dpd_top/place.odb
	@failed=0; \
	for level in dpd_lane dpd_top; do \
	  sides=; test $$level = dpd_lane || sides="$(FLOORPLAN_TOP_SIDES)"; \
	  $(PYTHON) scripts/check_floorplan.py $$level $(BUILD)/$$level/place.def $$sides || failed=1; \
	  $(PYTHON) scripts/check_floorplan.py $$level $(BUILD)/$$level/place.def $$sides \
	    --bad-inputs $(BUILD)/$$level/bad_inputs || failed=1; \
	done; \
	exit $$failed

# ============================================================================
# Routed slack
# ============================================================================

# Negative slack after routing fails unless an open item lists it.
ROUTED_SLACK_dpd_lane := $(BUILD)/dpd_lane/reports/eco.slack
ROUTED_SLACK_dpd_top  := $(BUILD)/dpd_top/reports/final.slack

.PHONY: flow-slack flow-slack-scripts
flow-slack: $(BUILD)/dpd_lane/final.odb $(BUILD)/dpd_top/final.odb
	@failed=0; \
	$(PYTHON) scripts/flow_slack.py dpd_lane $(ROUTED_SLACK_dpd_lane) || failed=1; \
	$(PYTHON) scripts/flow_slack.py dpd_top $(ROUTED_SLACK_dpd_top) || failed=1; \
	exit $$failed

flow-slack-scripts:
	@if $(PYTHON) scripts/flow_slack.py dpd_lane tests/cases/slack_negative.rpt \
	    --pending tests/cases/pending_empty; then \
	  echo "flow-slack-scripts: flow_slack.py passed unlisted negative slack"; exit 1; fi
	@if $(PYTHON) scripts/flow_slack.py dpd_lane tests/cases/slack_unparsed.rpt; then \
	  echo "flow-slack-scripts: flow_slack.py passed a report that it cannot read"; exit 1; fi
	@echo "flow-slack-scripts: flow_slack.py failed on its bad inputs"

CHECK_TARGETS += flow-slack-scripts

# ============================================================================
# Hooks of the top Makefile
# ============================================================================

EARLY_DEF_dpd_lane   := $(BUILD)/dpd_lane/place.def
EARLY_DEF_dpd_top    := $(BUILD)/dpd_top/place.def
FLOW_NETLIST_dpd_lane := $(BUILD)/dpd_lane/final.v
FLOW_NETLIST_dpd_top  := $(BUILD)/dpd_top/final.v
FLOORPLAN_CHECK      := check-floorplan
FLOW_CI_TARGETS      := $(BUILD)/dpd_lane/final.gds $(BUILD)/dpd_top/final.odb flow-slack
FLOW_SIGNOFF_TARGETS_dpd_lane := lane-final
FLOW_SIGNOFF_TARGETS_dpd_top  := $(BUILD)/dpd_top/final.gds
