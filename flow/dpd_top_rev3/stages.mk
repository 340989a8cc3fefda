# ----------------------------------------------------------------------------
# stages.mk : layout stages, GDS and views of the top of revision 3.0
# ----------------------------------------------------------------------------

REV3_TOP       := $(REV3_LAYOUT_dpd_top)
REV3_LAYOUT_INPUTS_dpd_top = constraints/dpd_top_rev3.func.sdc constraints/dpd_top_rev3.shift.sdc $(REV3_LANE_VIEWS) \
                             $(REV3_LANE)/insertion.txt signoff/dpd_lane_rev3.timing.toml

$(eval $(call rev3_stage,dpd_top,floorplan,$(REV3_SYNTH)/dpd_top/synth.v))
$(eval $(call rev3_stage,dpd_top,pdn,$(REV3_TOP)/floorplan.odb))
$(eval $(call rev3_stage,dpd_top,place,$(REV3_TOP)/pdn.odb))
$(eval $(call rev3_stage,dpd_top,clock,$(REV3_TOP)/place.odb))
$(eval $(call rev3_stage,dpd_top,hold,$(REV3_TOP)/clock.odb))
$(eval $(call rev3_stage,dpd_top,groute,$(REV3_TOP)/hold.odb))
$(eval $(call rev3_stage,dpd_top,route,$(REV3_TOP)/groute.odb))
$(eval $(call rev3_stage,dpd_top,eco,$(REV3_TOP)/route.odb))
$(eval $(call rev3_stage,dpd_top,final,$(REV3_TOP)/eco.odb))

# ============================================================================
# GDS, pictures and views
# ============================================================================

REV3_TOP_LEFS  := $(filter-out $(BUILD)/dpd_lane/dpd_lane.lef,$(TOP_LEFS)) $(REV3_LANE)/dpd_lane.lef
REV3_TOP_GDS   := $(filter-out $(LANE_GDS),$(TOP_CELL_GDS)) $(REV3_LANE)/final.gds

$(REV3_TOP)/final.gds: $(REV3_TOP)/final.odb $(REV3_LANE)/final.gds flow/lib/gds.py
	@$(PYTHON) flow/lib/gds.py $(REV3_TOP)/final.def $@ --tech $(TOP_KIT)/KLayout/asap7.lyt \
	  --lef $(REV3_TOP_LEFS) --cells $(REV3_TOP_GDS) --empty fakeram_256x128 fakeram7_256x32 \
	  > $(REV3_TOP)/gds.log 2>&1 || { tail -5 $(REV3_TOP)/gds.log; exit 1; }
	@tail -1 $(REV3_TOP)/gds.log

$(BUILD)/pictures/dpd_%_rev3.final.png: $(BUILD)/dpd_%_rev3/final.odb flow/lib/picture.tcl
	@mkdir -p $(BUILD)/pictures
	@LAYOUT_DEF=$(BUILD)/dpd_$*_rev3/final.def LAYOUT_PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  $(PICTURE_TOOL) -exit -no_splash flow/lib/picture.tcl > $(BUILD)/pictures/dpd_$*_rev3.final.log 2>&1 \
	  || { tail -20 $(BUILD)/pictures/dpd_$*_rev3.final.log; exit 1; }
	@echo "picture $@"

REV3_TOP_VIEWS := $(REV3_TOP)/dpd_top.lef $(foreach corner,$(TOP_CORNERS),$(REV3_TOP)/dpd_top_$(corner).lib)

$(REV3_TOP)/dpd_top.lef: $(REV3_TOP)/final.odb $(call rev3_scripts,dpd_top,abstract) $(call rev3_settings,dpd_top)
	@$(REV3_LAYOUT_ENV_dpd_top) $(call rev3_script_env,dpd_top,abstract) $(PNR_RUN) $(call rev3_script,dpd_top,abstract) \
	  > $(REV3_TOP)/abstract.log 2>&1 || { tail -20 $(REV3_TOP)/abstract.log; exit 1; }

# One session per corner, so that no view takes another corner's delays
$(REV3_TOP)/dpd_top_%.lib: $(REV3_TOP)/final.odb $(call rev3_scripts,dpd_top,views) $(call rev3_settings,dpd_top) \
                           constraints/dpd_top_rev3.func.sdc
	@$(REV3_LAYOUT_ENV_dpd_top) $(call rev3_script_env,dpd_top,views) LAYOUT_CORNER=$* $(PNR_RUN) \
	  $(call rev3_script,dpd_top,views) > $(REV3_TOP)/views_$*.log 2>&1 || { tail -20 $(REV3_TOP)/views_$*.log; exit 1; }

.PHONY: layout-top-rev3 top-final-rev3
layout-top-rev3: $(REV3_TOP)/place.odb
top-final-rev3: $(REV3_TOP)/final.gds $(BUILD)/pictures/dpd_top_rev3.final.png

# ============================================================================
# Hooks of the top Makefile and hand-off
# ============================================================================

FLOW_SIGNOFF_TARGETS_rev3 := lane-final-rev3 $(REV3_TOP)/final.gds

# make handoff builds revision 3.0's views beside those of the earlier
# revisions.
.PHONY: handoff-rev3
handoff: handoff-rev3
handoff-rev3: lane-final-rev3 $(REV3_TOP)/final.gds $(REV3_TOP_VIEWS)
	@$(MAKE) --no-print-directory check-rev3 CHECK_REV3_TARGETS=check-hold
	@echo "handoff: GDS, LEF, Liberty, netlist and SPEF of revision 3.0 in $(REV3_LANE) and $(REV3_TOP)"
	@echo "handoff: hold-fix buffers of revision 3.0 by cause in $(CHECK_REV3_DIR)/hold"

# ============================================================================
# Bad inputs of the top's window and electrical reports
# ============================================================================

.PHONY: rev3-limits-scripts
rev3-limits-scripts: $(REV3_TOP)/final.odb
	@rm -rf $(REV3_TOP)/cases
	@mkdir -p $(REV3_TOP)/cases
	@$(REV3_LAYOUT_ENV_dpd_top) LIMITS_CASES_DIR=$(CURDIR)/$(REV3_TOP)/cases $(PNR_RUN) flow/dpd_top_rev3/limits_cases.tcl \
	  > $(REV3_TOP)/cases/cases.log 2>&1; status=$$?; \
	grep -h '^limits_cases:' $(REV3_TOP)/cases/cases.log; \
	test $$status -eq 0 && test $$(grep -c 'fails as expected' $(REV3_TOP)/cases/cases.log) -eq 4 \
	  || { echo "rev3-limits-scripts: a report passed a bad input or did not run ($(REV3_TOP)/cases/cases.log)"; exit 1; }
	@echo "rev3-limits-scripts: the window, tester window and electrical reports failed on every bad input"
