# ----------------------------------------------------------------------------
# stages.mk : layout stages, GDS and pictures of the top
# ----------------------------------------------------------------------------

$(eval $(call layout_stage,dpd_top,floorplan,$(BUILD)/synth/dpd_top/synth.v constraints/dpd_top.func.sdc $(LANE_VIEWS)))
$(eval $(call layout_stage,dpd_top,pdn,$(BUILD)/dpd_top/floorplan.odb))
$(eval $(call layout_stage,dpd_top,place,$(BUILD)/dpd_top/pdn.odb))
$(eval $(call layout_stage,dpd_top,clock,$(BUILD)/dpd_top/place.odb constraints/dpd_top.shift.sdc))
$(eval $(call layout_stage,dpd_top,hold,$(BUILD)/dpd_top/clock.odb))
$(eval $(call layout_stage,dpd_top,groute,$(BUILD)/dpd_top/hold.odb))
$(eval $(call layout_stage,dpd_top,route,$(BUILD)/dpd_top/groute.odb))
$(eval $(call layout_stage,dpd_top,eco,$(BUILD)/dpd_top/route.odb))
$(eval $(call layout_stage,dpd_top,final,$(BUILD)/dpd_top/eco.odb))


# ============================================================================
# GDS
# ============================================================================

TOP_KIT        := $(FLOW_HOME)/platforms/asap7
TOP_LEFS       := $(TOP_KIT)/lef/asap7_tech_1x_201209.lef \
                  $(foreach vt,R L SL,$(TOP_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                  $(TOP_KIT)/lef/fakeram_256x128.lef $(TOP_KIT)/lef/fakeram7_256x32.lef \
                  $(BUILD)/dpd_lane/dpd_lane.lef
LANE_GDS       := $(BUILD)/dpd_lane/final.gds
TOP_CELL_GDS   := $(foreach vt,R L SL,$(TOP_KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(LANE_GDS)

# The kit's RAMs have no layout and stay empty cells, as in the stock flow.
$(BUILD)/dpd_top/final.gds: $(BUILD)/dpd_top/final.odb $(LANE_GDS) flow/lib/gds.py
	@$(PYTHON) flow/lib/gds.py $(BUILD)/dpd_top/final.def $@ --tech $(TOP_KIT)/KLayout/asap7.lyt \
	  --lef $(TOP_LEFS) --cells $(TOP_CELL_GDS) --empty fakeram_256x128 fakeram7_256x32 \
	  > $(BUILD)/dpd_top/gds.log 2>&1 || { tail -5 $(BUILD)/dpd_top/gds.log; exit 1; }
	@tail -1 $(BUILD)/dpd_top/gds.log

# ============================================================================
# Pictures and hooks
# ============================================================================

$(BUILD)/pictures/dpd_top.final.png: $(BUILD)/dpd_top/final.odb flow/lib/picture.tcl
	@mkdir -p $(BUILD)/pictures
	@LAYOUT_DEF=$(BUILD)/dpd_top/final.def LAYOUT_PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  $(PICTURE_TOOL) -exit -no_splash flow/lib/picture.tcl > $(BUILD)/pictures/dpd_top.final.log 2>&1 \
	  || { tail -20 $(BUILD)/pictures/dpd_top.final.log; exit 1; }
	@echo "picture $@"

.PHONY: layout-top-final
layout-top-final: $(BUILD)/dpd_top/final.gds $(BUILD)/pictures/dpd_top.final.png


# ============================================================================
# Hand-off views
# ============================================================================

# One session per corner, so that no view takes another corner's delays
TOP_CORNERS    := slow typical fast
TOP_VIEWS      := $(BUILD)/dpd_top/dpd_top.lef $(foreach corner,$(TOP_CORNERS),$(BUILD)/dpd_top/dpd_top_$(corner).lib)

$(BUILD)/dpd_top/dpd_top.lef: $(BUILD)/dpd_top/final.odb flow/dpd_top/abstract.tcl
	@$(PNR_RUN) flow/dpd_top/abstract.tcl > $(BUILD)/dpd_top/abstract.log 2>&1 \
	  || { tail -20 $(BUILD)/dpd_top/abstract.log; exit 1; }

$(BUILD)/dpd_top/dpd_top_%.lib: $(BUILD)/dpd_top/final.odb flow/dpd_top/views.tcl constraints/dpd_top.func.sdc
	@LAYOUT_CORNER=$* $(PNR_RUN) flow/dpd_top/views.tcl > $(BUILD)/dpd_top/views_$*.log 2>&1 \
	  || { tail -20 $(BUILD)/dpd_top/views_$*.log; exit 1; }

.PHONY: handoff
handoff: lane-final $(LANE_VIEWS) $(BUILD)/dpd_top/final.gds $(TOP_VIEWS)
	@$(MAKE) --no-print-directory check-hold
	@echo "handoff: GDS, LEF, Liberty, netlist and SPEF of both levels in $(BUILD)/dpd_lane and $(BUILD)/dpd_top"
	@echo "handoff: hold-fix buffers by cause in $(BUILD)/checks/hold"
