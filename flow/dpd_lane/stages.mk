# ----------------------------------------------------------------------------
# stages.mk : layout stages and views of the lane
# ----------------------------------------------------------------------------

$(eval $(call layout_stage,dpd_lane,floorplan,$(BUILD)/synth/dpd_lane/synth.v constraints/dpd_lane.func.sdc))
$(eval $(call layout_stage,dpd_lane,pdn,$(BUILD)/dpd_lane/floorplan.odb))
$(eval $(call layout_stage,dpd_lane,place,$(BUILD)/dpd_lane/pdn.odb))

$(eval $(call layout_stage,dpd_lane,clock,$(BUILD)/dpd_lane/place.odb constraints/dpd_lane.shift.sdc))
$(eval $(call layout_stage,dpd_lane,route,$(BUILD)/dpd_lane/clock.odb))
$(eval $(call layout_stage,dpd_lane,eco,$(BUILD)/dpd_lane/route.odb))

# The finish stage saves the layout for sign-off as final
$(BUILD)/dpd_lane/final.odb: flow/dpd_lane/finish.tcl flow/dpd_lane/setup.tcl $(LAYOUT_LIBRARY) $(BUILD)/dpd_lane/eco.odb
	@echo "layout dpd_lane: finish"
	@$(PNR_RUN) flow/dpd_lane/finish.tcl > $(BUILD)/dpd_lane/finish.log 2>&1 \
	  || { tail -20 $(BUILD)/dpd_lane/finish.log; exit 1; }
	@grep -hE '^(stage .* saved|utilization)' $(BUILD)/dpd_lane/finish.log

# ============================================================================
# GDS
# ============================================================================

LANE_KIT       := $(FLOW_HOME)/platforms/asap7
LANE_LEFS      := $(LANE_KIT)/lef/asap7_tech_1x_201209.lef \
                  $(foreach flavor,R L SL,$(LANE_KIT)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
                  $(LANE_KIT)/lef/fakeregfile_64x64.lef
LANE_CELL_GDS  := $(foreach flavor,R L SL,$(LANE_KIT)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)

# The gain RAM has no layout of its own and stays an empty black box.
$(BUILD)/dpd_lane/final.gds: $(BUILD)/dpd_lane/final.odb flow/lib/stream.py
	@$(PYTHON) flow/lib/stream.py $(BUILD)/dpd_lane/final.def $@ --tech $(LANE_KIT)/KLayout/asap7.lyt \
	  --lef $(LANE_LEFS) --cells $(LANE_CELL_GDS) --allow-empty 'fakeregfile_.*' \
	  > $(BUILD)/dpd_lane/stream.log 2>&1 || { tail -20 $(BUILD)/dpd_lane/stream.log; exit 1; }
	@grep -h '^stream:' $(BUILD)/dpd_lane/stream.log

# ============================================================================
# Abstract and timing views
# ============================================================================

# One session per corner, so that no view takes another corner's delays
LANE_CORNERS   := slow typical fast
LANE_LIBERTY   := $(BUILD)/dpd_lane/dpd_lane_slow.lib
LANE_VIEWS     := $(BUILD)/dpd_lane/dpd_lane.lef $(foreach corner,$(LANE_CORNERS),$(BUILD)/dpd_lane/dpd_lane_$(corner).lib)

$(BUILD)/dpd_lane/dpd_lane.lef: $(BUILD)/dpd_lane/final.odb flow/dpd_lane/abstract.tcl
	@$(PNR_RUN) flow/dpd_lane/abstract.tcl > $(BUILD)/dpd_lane/abstract.log 2>&1 \
	  || { tail -20 $(BUILD)/dpd_lane/abstract.log; exit 1; }

$(BUILD)/dpd_lane/dpd_lane_%.lib: $(BUILD)/dpd_lane/final.odb flow/dpd_lane/views.tcl constraints/dpd_lane.views.sdc
	@LAYOUT_CORNER=$* $(PNR_RUN) flow/dpd_lane/views.tcl > $(BUILD)/dpd_lane/views_$*.log 2>&1 \
	  || { tail -20 $(BUILD)/dpd_lane/views_$*.log; exit 1; }

.PHONY: lane-final
lane-final: $(BUILD)/dpd_lane/final.gds $(LANE_VIEWS)

FLOW_SIGNOFF_TARGETS_dpd_lane := $(BUILD)/dpd_lane/final.gds $(LANE_VIEWS)
FLOW_CI_TARGETS += lane-final
