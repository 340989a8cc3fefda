# ----------------------------------------------------------------------------
# stages.mk : layout stages, GDS and views of the top of revision 2.0
# ----------------------------------------------------------------------------

REV2_TOP       := $(REV2_LAYOUT_dpd_top)
REV2_LAYOUT_INPUTS_dpd_top = constraints/dpd_top.func.sdc constraints/dpd_top.shift.sdc $(REV2_LANE_VIEWS)

$(eval $(call rev2_stage,dpd_top,floorplan,$(REV2_SYNTH)/dpd_top/synth.v))
$(eval $(call rev2_stage,dpd_top,pdn,$(REV2_TOP)/floorplan.odb))
$(eval $(call rev2_stage,dpd_top,place,$(REV2_TOP)/pdn.odb))
$(eval $(call rev2_stage,dpd_top,clock,$(REV2_TOP)/place.odb))
$(eval $(call rev2_stage,dpd_top,hold,$(REV2_TOP)/clock.odb))
$(eval $(call rev2_stage,dpd_top,groute,$(REV2_TOP)/hold.odb))
$(eval $(call rev2_stage,dpd_top,route,$(REV2_TOP)/groute.odb))
$(eval $(call rev2_stage,dpd_top,eco,$(REV2_TOP)/route.odb))
$(eval $(call rev2_stage,dpd_top,final,$(REV2_TOP)/eco.odb))

# ============================================================================
# GDS, pictures and views
# ============================================================================

REV2_TOP_LEFS  := $(filter-out $(BUILD)/dpd_lane/dpd_lane.lef,$(TOP_LEFS)) $(REV2_LANE)/dpd_lane.lef
REV2_TOP_GDS   := $(filter-out $(LANE_GDS),$(TOP_CELL_GDS)) $(REV2_LANE)/final.gds

$(REV2_TOP)/final.gds: $(REV2_TOP)/final.odb $(REV2_LANE)/final.gds flow/lib/gds.py
	@$(PYTHON) flow/lib/gds.py $(REV2_TOP)/final.def $@ --tech $(TOP_KIT)/KLayout/asap7.lyt \
	  --lef $(REV2_TOP_LEFS) --cells $(REV2_TOP_GDS) --empty fakeram_256x128 fakeram7_256x32 \
	  > $(REV2_TOP)/gds.log 2>&1 || { tail -5 $(REV2_TOP)/gds.log; exit 1; }
	@tail -1 $(REV2_TOP)/gds.log

$(BUILD)/pictures/dpd_%_rev2.final.png: $(BUILD)/dpd_%_rev2/final.odb flow/lib/picture.tcl
	@mkdir -p $(BUILD)/pictures
	@LAYOUT_DEF=$(BUILD)/dpd_$*_rev2/final.def LAYOUT_PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  $(PICTURE_TOOL) -exit -no_splash flow/lib/picture.tcl > $(BUILD)/pictures/dpd_$*_rev2.final.log 2>&1 \
	  || { tail -20 $(BUILD)/pictures/dpd_$*_rev2.final.log; exit 1; }
	@echo "picture $@"

REV2_TOP_VIEWS := $(REV2_TOP)/dpd_top.lef $(foreach corner,$(TOP_CORNERS),$(REV2_TOP)/dpd_top_$(corner).lib)

$(REV2_TOP)/dpd_top.lef: $(REV2_TOP)/final.odb flow/dpd_top/abstract.tcl
	@$(REV2_LAYOUT_ENV_dpd_top) $(PNR_RUN) flow/dpd_top/abstract.tcl > $(REV2_TOP)/abstract.log 2>&1 \
	  || { tail -20 $(REV2_TOP)/abstract.log; exit 1; }

# One session per corner, so that no view takes another corner's delays
$(REV2_TOP)/dpd_top_%.lib: $(REV2_TOP)/final.odb flow/dpd_top/views.tcl constraints/dpd_top.func.sdc
	@$(REV2_LAYOUT_ENV_dpd_top) LAYOUT_CORNER=$* $(PNR_RUN) flow/dpd_top/views.tcl > $(REV2_TOP)/views_$*.log 2>&1 \
	  || { tail -20 $(REV2_TOP)/views_$*.log; exit 1; }

.PHONY: layout-top-rev2 top-final-rev2
layout-top-rev2: $(REV2_TOP)/place.odb
top-final-rev2: $(REV2_TOP)/final.gds $(BUILD)/pictures/dpd_top_rev2.final.png

# ============================================================================
# Hooks of the top Makefile and hand-off
# ============================================================================

FLOW_SIGNOFF_TARGETS_rev2 := lane-final-rev2 $(REV2_TOP)/final.gds

# make handoff builds revision 2.0's views beside those of 1.0 and 1.1.
.PHONY: handoff-rev2
handoff: handoff-rev2
handoff-rev2: lane-final-rev2 $(REV2_TOP)/final.gds $(REV2_TOP_VIEWS)
	@$(MAKE) --no-print-directory check-rev2 CHECK_REV2_TARGETS=check-hold
	@echo "handoff: GDS, LEF, Liberty, netlist and SPEF of revision 2.0 in $(REV2_LANE) and $(REV2_TOP)"
	@echo "handoff: hold-fix buffers of revision 2.0 by cause in $(CHECK_REV2_DIR)/hold"
