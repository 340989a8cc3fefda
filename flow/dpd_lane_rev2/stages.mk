# ----------------------------------------------------------------------------
# stages.mk : layout stages and views of the lane of revision 2.0
# ----------------------------------------------------------------------------

REV2_LANE      := $(REV2_LAYOUT_dpd_lane)
REV2_LAYOUT_INPUTS_dpd_lane = $(LAYOUT_INPUTS_dpd_lane)

$(eval $(call rev2_stage,dpd_lane,floorplan,$(REV2_SYNTH)/dpd_lane/synth.v $(BUILD)/dpd_lane/dpd_lane.lef))
$(eval $(call rev2_stage,dpd_lane,pdn,$(REV2_LANE)/floorplan.odb))
$(eval $(call rev2_stage,dpd_lane,place,$(REV2_LANE)/pdn.odb))
$(eval $(call rev2_stage,dpd_lane,clock,$(REV2_LANE)/place.odb))
$(eval $(call rev2_stage,dpd_lane,route,$(REV2_LANE)/clock.odb))
$(eval $(call rev2_stage,dpd_lane,eco,$(REV2_LANE)/route.odb))

$(REV2_LANE)/final.odb: $(call rev2_script,dpd_lane,finish) flow/dpd_lane/setup.tcl flow/dpd_lane_rev2/setup.tcl $(LAYOUT_LIBRARY) $(REV2_LANE)/eco.odb
	@echo "layout dpd_lane of revision 2.0: finish"
	@$(REV2_LAYOUT_ENV_dpd_lane) $(PNR_RUN) $(call rev2_script,dpd_lane,finish) > $(REV2_LANE)/finish.log 2>&1 \
	  || { tail -20 $(REV2_LANE)/finish.log; exit 1; }
	@grep -hE '^(stage .* saved|utilization)' $(REV2_LANE)/finish.log

# ============================================================================
# GDS, abstract and timing views
# ============================================================================

$(REV2_LANE)/final.gds: $(REV2_LANE)/final.odb flow/lib/stream.py
	@$(PYTHON) flow/lib/stream.py $(REV2_LANE)/final.def $@ --tech $(LANE_KIT)/KLayout/asap7.lyt \
	  --lef $(LANE_LEFS) --cells $(LANE_CELL_GDS) --allow-empty 'fakeregfile_.*' \
	  > $(REV2_LANE)/stream.log 2>&1 || { tail -20 $(REV2_LANE)/stream.log; exit 1; }
	@grep -h '^stream:' $(REV2_LANE)/stream.log

REV2_LANE_VIEWS := $(REV2_LANE)/dpd_lane.lef $(foreach corner,$(LANE_CORNERS),$(REV2_LANE)/dpd_lane_$(corner).lib)

$(REV2_LANE)/dpd_lane.lef: $(REV2_LANE)/final.odb flow/dpd_lane/abstract.tcl
	@$(REV2_LAYOUT_ENV_dpd_lane) $(PNR_RUN) flow/dpd_lane/abstract.tcl > $(REV2_LANE)/abstract.log 2>&1 \
	  || { tail -20 $(REV2_LANE)/abstract.log; exit 1; }

# One session per corner, so that no view takes another corner's delays
$(REV2_LANE)/dpd_lane_%.lib: $(REV2_LANE)/final.odb flow/dpd_lane/views.tcl constraints/dpd_lane.views.sdc
	@$(REV2_LAYOUT_ENV_dpd_lane) LAYOUT_CORNER=$* $(PNR_RUN) flow/dpd_lane/views.tcl > $(REV2_LANE)/views_$*.log 2>&1 \
	  || { tail -20 $(REV2_LANE)/views_$*.log; exit 1; }

.PHONY: layout-lane-rev2 lane-final-rev2
layout-lane-rev2: $(REV2_LANE)/place.odb
lane-final-rev2: $(REV2_LANE)/final.gds $(REV2_LANE_VIEWS)
