# ----------------------------------------------------------------------------
# stages.mk : layout stages and views of the lane
# ----------------------------------------------------------------------------

$(eval $(call layout_stage,dpd_lane,floorplan,$(BUILD)/synth/dpd_lane/synth.v constraints/dpd_lane.func.sdc))
$(eval $(call layout_stage,dpd_lane,pdn,$(BUILD)/dpd_lane/floorplan.odb))
$(eval $(call layout_stage,dpd_lane,place,$(BUILD)/dpd_lane/pdn.odb))

# The lane's abstract, and its timing views in one session per corner
LANE_CORNERS   := slow typical fast
LANE_LIBERTY   := $(BUILD)/dpd_lane/dpd_lane_slow.lib
LANE_VIEWS     := $(BUILD)/dpd_lane/dpd_lane.lef $(foreach corner,$(LANE_CORNERS),$(BUILD)/dpd_lane/dpd_lane_$(corner).lib)

$(BUILD)/dpd_lane/dpd_lane.lef: $(BUILD)/dpd_lane/place.odb flow/dpd_lane/abstract.tcl
	@$(PNR_RUN) flow/dpd_lane/abstract.tcl > $(BUILD)/dpd_lane/abstract.log 2>&1 \
	  || { tail -20 $(BUILD)/dpd_lane/abstract.log; exit 1; }

$(BUILD)/dpd_lane/dpd_lane_%.lib: $(BUILD)/dpd_lane/place.odb flow/dpd_lane/views.tcl
	@LAYOUT_CORNER=$* $(PNR_RUN) flow/dpd_lane/views.tcl > $(BUILD)/dpd_lane/views_$*.log 2>&1 \
	  || { tail -20 $(BUILD)/dpd_lane/views_$*.log; exit 1; }
$(eval $(call layout_stage,dpd_lane,clock,$(BUILD)/dpd_lane/place.odb constraints/dpd_lane.shift.sdc))
