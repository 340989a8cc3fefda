# ----------------------------------------------------------------------------
# tools.mk : tool commands and the recipes that call them
# ----------------------------------------------------------------------------

# ============================================================================
# Tools
# ============================================================================
SYNTH          := gatesyn
PNR            := laypnr
SIM            := poppy
EQUIV          := eqcheck

SYNTH_THREADS  ?= 4
PNR_THREADS    ?= 4
SIM_THREADS    ?= 4
EQUIV_THREADS  ?= 4

TOOL_VERSIONS   = $(SYNTH) --version; $(PNR) --version; $(SIM) --version; $(EQUIV) --version

# ============================================================================
# Synthesis
# ============================================================================
ASAP7_LIB_DIR   := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_VTS       := RVT LVT SLVT

# Slow-corner cell libraries, RVT first so that it sets the units
asap7_ss_libs   = $(foreach vt,$(1),\
                    $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                    $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                    $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                    $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                    $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
SYNTH_CELL_LIBS := $(strip $(call asap7_ss_libs,$(SYNTH_VTS)))

# Flops without a scan twin stay out, since the layout swaps DFFHQN to SDFH
SYNTH_DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*

# Macro views per level; the top reads the placed lane's slow view when
# the layout provides one, and times the lane as a black box without it
SYNTH_MACRO_LIBS_dpd_lane := $(ASAP7_LIB_DIR)/fakeregfile_64x64.lib
SYNTH_MACRO_LIBS_dpd_top   = $(ASAP7_LIB_DIR)/fakeram_256x128.lib \
                             $(ASAP7_LIB_DIR)/fakeram7_256x32.lib \
                             $(LANE_LIBERTY)
SYNTH_BLACKBOXES_dpd_lane  =
SYNTH_BLACKBOXES_dpd_top   = $(if $(LANE_LIBERTY),,dpd_lane)
SYNTH_LEAK_PRICE_dpd_lane ?= 0.5
SYNTH_LEAK_PRICE_dpd_top  ?= 0.2

synth_libs      = $(SYNTH_CELL_LIBS) $(strip $(SYNTH_MACRO_LIBS_$(1)))
SYNTH_VERSION   = $(shell $(SYNTH) --version)
synth_settings  = $(SYNTH_VERSION) | $(call synth_libs,$(1)) | $(SYNTH_DONT_USE) | $(SYNTH_BLACKBOXES_$(1)) | $(SYNTH_LEAK_PRICE_$(1))
SYNTH_SCRIPTS   := tools/synth.tcl

# $(call synth_run,LEVEL,SDC,RTL_FILES,OUT_DIR)
synth_run       = mkdir -p $(4); \
                  SYNTH_THREADS=$(SYNTH_THREADS) \
                  SYNTH_LIBS="$(call synth_libs,$(1))" \
                  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
                  SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES_$(1))" \
                  SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE_$(1)) \
                  $(SYNTH) --run-record $(4)/run.json tools/synth.tcl $(1) $(4) $(2) $(3) > $(4)/synth.log 2>&1 \
                    || { grep -E '^(ERROR|Warning)' $(4)/synth.log | tail -20; exit 1; }; \
                  grep -E '\[(FLOW-04[012]|PROOF-001)\]' $(4)/synth.log

# ============================================================================
# Layout
# ============================================================================
PNR_RUN         = $(PNR) -exit -no_splash -threads $(PNR_THREADS)

# ============================================================================
# Simulation
# ============================================================================
# $(call sim_run,FILE_LIST,TOP,SEED,PLUSARGS,LOG)
sim_run         = $(SIM) sim -f $(1) --top $(2) --seed $(3) --timescale 1ns/1ps \
                    --threads $(SIM_THREADS) $(4) > $(5) 2>&1

# ============================================================================
# Equivalence
# ============================================================================
EQUIV_WALL_S              ?= 900
EQUIV_MERGE_COPIES        ?= 0
EQUIV_CLOCKS_dpd_lane     := clk_dsp clk_scan
EQUIV_CLOCKS_dpd_top      := clk_dsp clk_tlm clk_ring clk_scan
EQUIV_BLACKBOXES_dpd_lane :=
EQUIV_BLACKBOXES_dpd_top  := dpd_lane

# $(call equiv_run,LEVEL,NETLIST,STAGES,OUT_DIR,RTL_FILES)
equiv_run       = EQUIV_LIBS="$(call synth_libs,$(1))" \
                  EQUIV_BLACKBOXES="$(EQUIV_BLACKBOXES_$(1))" \
                  EQUIV_CLOCKS="$(EQUIV_CLOCKS_$(1))" \
                  EQUIV_THREADS=$(EQUIV_THREADS) \
                  EQUIV_WALL_S=$(EQUIV_WALL_S) \
                  EQUIV_MERGE_COPIES=$(EQUIV_MERGE_COPIES) \
                  bash tools/equiv.sh $(1) $(2) $(3) $(4) $(5)
