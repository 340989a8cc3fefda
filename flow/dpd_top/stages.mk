# ----------------------------------------------------------------------------
# stages.mk : layout stages of the top
# ----------------------------------------------------------------------------

$(eval $(call layout_stage,dpd_top,floorplan,$(BUILD)/synth/dpd_top/synth.v constraints/dpd_top.func.sdc))
$(eval $(call layout_stage,dpd_top,pdn,$(BUILD)/dpd_top/floorplan.odb))
$(eval $(call layout_stage,dpd_top,place,$(BUILD)/dpd_top/pdn.odb))

$(BUILD)/dpd_top/floorplan.odb: $(LANE_VIEWS)
