# ----------------------------------------------------------------------------
# stages.mk : layout stages and views of the lane of revision 3.0
# ----------------------------------------------------------------------------

REV3_LANE      := $(REV3_LAYOUT_dpd_lane)
REV3_LAYOUT_INPUTS_dpd_lane = $(filter-out constraints/dpd_lane.%,$(LAYOUT_INPUTS_dpd_lane)) \
                              constraints/dpd_lane_rev3.func.sdc constraints/dpd_lane_rev3.shift.sdc

$(eval $(call rev3_stage,dpd_lane,floorplan,$(REV3_SYNTH)/dpd_lane/synth.v $(BUILD)/dpd_lane/dpd_lane.lef))
$(eval $(call rev3_stage,dpd_lane,pdn,$(REV3_LANE)/floorplan.odb))
$(eval $(call rev3_stage,dpd_lane,place,$(REV3_LANE)/pdn.odb))
$(eval $(call rev3_stage,dpd_lane,clock,$(REV3_LANE)/place.odb))
$(eval $(call rev3_stage,dpd_lane,route,$(REV3_LANE)/clock.odb))
$(eval $(call rev3_stage,dpd_lane,eco,$(REV3_LANE)/route.odb))

$(REV3_LANE)/final.odb: $(call rev3_scripts,dpd_lane,finish) $(call rev3_settings,dpd_lane) $(LAYOUT_LIBRARY) $(REV3_LANE)/eco.odb
	@echo "layout dpd_lane of revision 3.0: finish"
	@$(REV3_LAYOUT_ENV_dpd_lane) $(call rev3_script_env,dpd_lane,finish) $(PNR_RUN) $(call rev3_script,dpd_lane,finish) \
	  > $(REV3_LANE)/finish.log 2>&1 \
	  || { tail -20 $(REV3_LANE)/finish.log; exit 1; }
	@grep -hE '^(stage .* saved|utilization)' $(REV3_LANE)/finish.log

# ============================================================================
# GDS, abstract and timing views
# ============================================================================

$(REV3_LANE)/final.gds: $(REV3_LANE)/final.odb flow/lib/stream.py
	@$(PYTHON) flow/lib/stream.py $(REV3_LANE)/final.def $@ --tech $(LANE_KIT)/KLayout/asap7.lyt \
	  --lef $(LANE_LEFS) --cells $(LANE_CELL_GDS) --allow-empty 'fakeregfile_.*' \
	  > $(REV3_LANE)/stream.log 2>&1 || { tail -20 $(REV3_LANE)/stream.log; exit 1; }
	@grep -h '^stream:' $(REV3_LANE)/stream.log

REV3_LANE_VIEWS := $(REV3_LANE)/dpd_lane.lef $(foreach corner,$(LANE_CORNERS),$(REV3_LANE)/dpd_lane_$(corner).lib)

$(REV3_LANE)/dpd_lane.lef: $(REV3_LANE)/final.odb $(call rev3_scripts,dpd_lane,abstract) $(call rev3_settings,dpd_lane)
	@$(REV3_LAYOUT_ENV_dpd_lane) $(call rev3_script_env,dpd_lane,abstract) $(PNR_RUN) $(call rev3_script,dpd_lane,abstract) \
	  > $(REV3_LANE)/abstract.log 2>&1 \
	  || { tail -20 $(REV3_LANE)/abstract.log; exit 1; }

# One session per corner, so that no view takes another corner's delays
$(REV3_LANE)/dpd_lane_%.lib: $(REV3_LANE)/final.odb $(call rev3_scripts,dpd_lane,views) $(call rev3_settings,dpd_lane) \
                              constraints/dpd_lane_rev3.views.sdc
	@$(REV3_LAYOUT_ENV_dpd_lane) $(call rev3_script_env,dpd_lane,views) LAYOUT_CORNER=$* $(PNR_RUN) \
	  $(call rev3_script,dpd_lane,views) > $(REV3_LANE)/views_$*.log 2>&1 \
	  || { tail -20 $(REV3_LANE)/views_$*.log; exit 1; }

.PHONY: layout-lane-rev3 lane-final-rev3
layout-lane-rev3: $(REV3_LANE)/place.odb
lane-final-rev3: $(REV3_LANE)/final.gds $(REV3_LANE_VIEWS) $(REV3_LANE)/insertion.txt

# Mean clk_dsp insertion at each corner, which the top's lane windows count
# from
$(REV3_LANE)/insertion.txt: $(REV3_LANE)/final.odb flow/dpd_lane_rev3/insertion.tcl $(call rev3_settings,dpd_lane)
	@$(REV3_LAYOUT_ENV_dpd_lane) $(PNR_RUN) flow/dpd_lane_rev3/insertion.tcl > $(REV3_LANE)/insertion.log 2>&1 \
	  || { tail -20 $(REV3_LANE)/insertion.log; exit 1; }
	@grep -h '^insertion:' $(REV3_LANE)/insertion.log
