# ----------------------------------------------------------------------------
# stages.mk : layout stages, GDS and views of the top after ECO 1
# ----------------------------------------------------------------------------

ECO1_LAYOUT    := $(BUILD)/dpd_top_eco1
ECO1_LIBRARY   := flow/dpd_top_eco1/patch_lib.tcl flow/dpd_top/setup.tcl tools/eco_hooks.tcl
LAYOUT_INPUTS_dpd_top_eco1 = $(LAYOUT_INPUTS_dpd_top) $(ECO1_LIBRARY)

# The ECO starts from the released top's routed database and parasitics,
# which the release's final stage writes beside its database.
$(BUILD)/dpd_top/final.spef: $(BUILD)/dpd_top/final.odb ;

$(eval $(call layout_stage,dpd_top_eco1,patch,$(BUILD)/dpd_top/final.odb $(BUILD)/dpd_top/final.spef))
$(eval $(call layout_stage,dpd_top_eco1,route,$(ECO1_LAYOUT)/patch.odb))
$(eval $(call layout_stage,dpd_top_eco1,repair,$(ECO1_LAYOUT)/route.odb))
$(eval $(call layout_stage,dpd_top_eco1,final,$(ECO1_LAYOUT)/repair.odb))

# ============================================================================
# GDS and pictures
# ============================================================================

$(ECO1_LAYOUT)/final.gds: $(ECO1_LAYOUT)/final.odb $(LANE_GDS) flow/lib/gds.py
	@$(PYTHON) flow/lib/gds.py $(ECO1_LAYOUT)/final.def $@ --tech $(TOP_KIT)/KLayout/asap7.lyt \
	  --lef $(TOP_LEFS) --cells $(TOP_CELL_GDS) --empty fakeram_256x128 fakeram7_256x32 \
	  > $(ECO1_LAYOUT)/gds.log 2>&1 || { tail -5 $(ECO1_LAYOUT)/gds.log; exit 1; }
	@tail -1 $(ECO1_LAYOUT)/gds.log

$(BUILD)/pictures/dpd_top_eco1.final.png: $(ECO1_LAYOUT)/final.odb flow/lib/picture.tcl
	@mkdir -p $(BUILD)/pictures
	@LAYOUT_DEF=$(ECO1_LAYOUT)/final.def LAYOUT_PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  $(PICTURE_TOOL) -exit -no_splash flow/lib/picture.tcl > $(BUILD)/pictures/dpd_top_eco1.final.log 2>&1 \
	  || { tail -20 $(BUILD)/pictures/dpd_top_eco1.final.log; exit 1; }
	@echo "picture $@"

.PHONY: layout-eco1 eco-layout
layout-eco1: $(ECO1_LAYOUT)/final.gds

# The ECO's layout through routing, whose negative slack fails unless an
# open item lists it
eco-layout: $(ECO1_LAYOUT)/final.odb
	@$(PYTHON) scripts/flow_slack.py dpd_top_eco1 $(ECO1_LAYOUT)/reports/final.slack

FLOW_SIGNOFF_TARGETS_eco1 := $(ECO1_LAYOUT)/final.gds

# ============================================================================
# Hand-off views of revision 1.1
# ============================================================================

# The release's view scripts, pointed at the ECO's layout
ECO1_VIEWS     := $(ECO1_LAYOUT)/dpd_top.lef $(foreach corner,$(TOP_CORNERS),$(ECO1_LAYOUT)/dpd_top_$(corner).lib)

$(ECO1_LAYOUT)/dpd_top.lef: $(ECO1_LAYOUT)/final.odb flow/dpd_top/abstract.tcl
	@LAYOUT_BUILD=$(ECO1_LAYOUT) $(PNR_RUN) flow/dpd_top/abstract.tcl > $(ECO1_LAYOUT)/abstract.log 2>&1 \
	  || { tail -20 $(ECO1_LAYOUT)/abstract.log; exit 1; }

$(ECO1_LAYOUT)/dpd_top_%.lib: $(ECO1_LAYOUT)/final.odb flow/dpd_top/views.tcl constraints/dpd_top.func.sdc
	@LAYOUT_BUILD=$(ECO1_LAYOUT) LAYOUT_CORNER=$* $(PNR_RUN) flow/dpd_top/views.tcl > $(ECO1_LAYOUT)/views_$*.log 2>&1 \
	  || { tail -20 $(ECO1_LAYOUT)/views_$*.log; exit 1; }

# make handoff builds revision 1.1's views beside release 1.0's.
.PHONY: handoff-eco1
handoff: handoff-eco1
handoff-eco1: $(ECO1_LAYOUT)/final.gds $(ECO1_VIEWS)
	@$(MAKE) --no-print-directory check-eco CHECK_ECO_TARGETS=check-hold-top
	@echo "handoff: GDS, LEF, Liberty, netlist and SPEF of revision 1.1 of the top in $(ECO1_LAYOUT)"
	@echo "handoff: hold-fix buffers of revision 1.1 by cause in $(BUILD)/checks/dpd_top_eco1/hold"
