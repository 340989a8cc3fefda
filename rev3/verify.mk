# ----------------------------------------------------------------------------
# verify.mk : revision 2.0's monitors and proofs on revision 3.0
# ----------------------------------------------------------------------------

REV3_GATES_DIR    ?= $(REV3_DIR)/gates
REV3_OVERLAPS_DIR ?= $(REV3_DIR)/overlaps
PROOF_DIR_REV3    ?= $(PROOF_DIR)/rev3
REV3_CHECKS       := rev3-gates rev3-gates-scripts rev3-gates-mutants rev3-overlaps rev3-overlaps-scripts \
                     formal-lane-rev3 formal-lane-rev3-scripts formal-top-rev3 formal-top-rev3-scripts

.PHONY: $(REV3_CHECKS)

# ============================================================================
# Checks of revision 2.0
# ============================================================================
# Each target runs its twin of revision 2.0 in a make of its own, with
# revision 2.0's folders pointed at revision 3.0's. There rev2.mk and
# rev3.mk both build the design files, so make warns of an overriding
# recipe. The -o options keep both recipes from running, because either
# would delete the copy that the checks read. The proofs list the
# registers of revision 3.0's launch hold under LAUNCH_HOLD.
REV3_AS_REV2 = --no-print-directory \
               $(addprefix -o ,$(REV3_DESIGN_dpd_lane) $(REV3_DESIGN_dpd_top) $(REV2_DESIGN_dpd_lane) \
                 $(REV2_DESIGN_dpd_top) $(STAMPS)/rev2-src.sha256 $(STAMPS)/rev3-src.sha256) \
               REV2_DIR=$(REV3_DIR) REV2_SRC=$(REV3_SRC) \
               REV2_DESIGN_dpd_lane=$(REV3_DESIGN_dpd_lane) REV2_DESIGN_dpd_top=$(REV3_DESIGN_dpd_top) \
               REV2_GATES_DIR=$(REV3_GATES_DIR) REV2_OVERLAPS_DIR=$(REV3_OVERLAPS_DIR) \
               PROOF_DIR_REV2=$(PROOF_DIR_REV3) PROOF_DEFINES=-DLAUNCH_HOLD

$(REV3_CHECKS): $(REV3_DESIGN_dpd_top)
	@echo "$@: $(subst rev3,rev2,$@) on $(REV3_SRC)"
	@$(MAKE) $(REV3_AS_REV2) $(subst rev3,rev2,$@)
