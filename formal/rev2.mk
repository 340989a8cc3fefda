# ----------------------------------------------------------------------------
# rev2.mk : mutant proofs on the RTL of revision 2.0
# ----------------------------------------------------------------------------

.PHONY: formal-lane-rev2 formal-lane-rev2-scripts formal-top-rev2 formal-top-rev2-scripts

PROOF_DIR_REV2   := $(PROOF_DIR)/rev2

# folder/proof:mutant, each of which the proof must show equal at the ports.
# The proof of the top's pair register mutant runs on the lane that holds it.
PROOFS_LANE_REV2 := lane/blend_select_rev2:lane_mutant_blend_select_constant_rev2 \
                    top/tap_sum_largest:lane_mutant_tap_sum_largest \
                    lane/lane_flag_reset_rev2:lane_mutant_tap_sum_flag_reset_rev2 \
                    lane/lane_phase_reset_rev2:lane_mutant_link_phase_twin_reset_rev2
PROOFS_TOP_REV2  := lane/lane_pair_hold_rev2:top_mutant_pair_hold_rev2 \
                    top/streamer_beat_rev2:top_mutant_streamer_beat_rev2 \
                    top/dwell_wrap_rev2:top_mutant_dwell_wrap_rev2 \
                    top/tap_sum_smallest:top_mutant_tap_sum_smallest_rev2

# folder/proof:bad input:assertion, on which the proof must fail at that
# assertion. The pair proof fails also in shift mode on its own mutant.
PROOF_CASES_LANE_REV2 := lane/blend_select_rev2:lane_mutant_blend_select_low_rev2:same_gain \
                         top/tap_sum_largest:lane_mutant_tap_sum_largest_high_rev2:same_result \
                         lane/lane_flag_reset_rev2:lane_mutant_tap_sum_flag_cleared_rev2:same_flags \
                         lane/lane_phase_reset_rev2:lane_mutant_link_phase_twin_cleared_rev2:not_locked
PROOF_CASES_TOP_REV2  := lane/lane_pair_hold_rev2:top_mutant_pair_load_rev2:same_pair \
                         lane/lane_pair_hold_shift_rev2:top_mutant_pair_hold_rev2:same_pair \
                         top/streamer_beat_rev2:top_mutant_streamer_beat_low_rev2:same_access_row \
                         top/dwell_wrap_rev2:top_mutant_dwell_revisit_rev2:same_ports \
                         top/tap_sum_smallest:top_mutant_tap_sum_smallest_high_rev2:same_result

# $(call proofs_run_rev2,TARGET,LIST,FLAG,WORD): each entry of LIST on the
# copy in $(REV2_SRC), with the exit status that FLAG asks for
define proofs_run_rev2
	@failed=0; \
	for entry in $(2); do \
	  IFS=: read -r path patch_name assertion <<< "$$entry"; \
	  folder=$${path%%/*}; proof=$${path#*/}; out=$(PROOF_DIR_REV2)/$$proof/$$patch_name; \
	  if PROOF_SOURCE=$(REV2_SRC) formal/$$folder/prove.sh $(3) $$proof tests/cases/$$patch_name.patch $$out \
	     && { [[ -z $$assertion ]] \
	          || grep -qE "Assert failed in [a-z_0-9]+: ([^ ]*\.)?$$assertion"'$$' $$out/sby.log; }; then \
	    echo "$(1): $$proof $(4) on $$patch_name$${assertion:+ at $$assertion}"; \
	  else \
	    echo "$(1): $$proof FAILED on $$patch_name ($$out/sby.log)"; failed=1; \
	  fi; \
	done; \
	test $$failed -eq 0
endef

# Each listed survivor's proof holds
formal-lane-rev2: $(REV2_DESIGN_dpd_top)
	$(call proofs_run_rev2,$@,$(PROOFS_LANE_REV2),,proved)
formal-top-rev2: $(REV2_DESIGN_dpd_top)
	$(call proofs_run_rev2,$@,$(PROOFS_TOP_REV2),,proved)

# Each proof fails on its bad input
formal-lane-rev2-scripts: $(REV2_DESIGN_dpd_top)
	$(call proofs_run_rev2,$@,$(PROOF_CASES_LANE_REV2),--expect-fail,failed as expected)
formal-top-rev2-scripts: $(REV2_DESIGN_dpd_top)
	$(call proofs_run_rev2,$@,$(PROOF_CASES_TOP_REV2),--expect-fail,failed as expected)
