# ----------------------------------------------------------------------------
# formal.mk : proofs that surviving mutants change no port
# ----------------------------------------------------------------------------

.PHONY: formal-lane formal-lane-scripts formal-top formal-top-scripts

PROOF_DIR        := $(BUILD)/formal

# proof:mutant, each of which the proof must show equal at the ports
PROOFS_LANE      := blend_select:lane_mutant_blend_select_high \
                    blend_select:lane_mutant_blend_select_constant \
                    lane_write_gate:lane_mutant_write_gate_open \
                    lane_write_gate:lane_mutant_write_gate_test_low \
                    lane_write_gate:lane_mutant_write_gate_test_inverted \
                    lane_flag_reset:lane_mutant_tap_sum_flag_reset \
                    lane_phase_reset:lane_mutant_link_phase_twin_reset
PROOFS_TOP       := streamer_beat:top_mutant_streamer_beat \
                    tap_sum_smallest:top_mutant_tap_sum_smallest \
                    dwell_wrap:top_mutant_dwell_wrap

# proof:bad input, a mutant that changes a port, on which the proof must fail
PROOF_CASES_LANE := blend_select:lane_mutant_blend_select_low \
                    lane_write_gate:lane_mutant_write_gate_closed \
                    lane_flag_reset:lane_mutant_tap_sum_flag_cleared \
                    lane_phase_reset:lane_mutant_link_phase_twin_cleared
PROOF_CASES_TOP  := streamer_beat:top_mutant_streamer_beat_low \
                    tap_sum_smallest:top_mutant_tap_sum_smallest_high \
                    dwell_wrap:top_mutant_dwell_revisit

# $(call proofs_run,LEVEL,LIST,FLAG,WORD): each proof of LIST against its
# patch, with the exit status that FLAG asks for
define proofs_run
	@failed=0; \
	for entry in $(2); do \
	  proof=$${entry%%:*}; patch_name=$${entry#*:}; \
	  if formal/$(1)/prove.sh $(3) $$proof tests/cases/$$patch_name.patch $(PROOF_DIR)/$(1)/$$patch_name; then \
	    echo "formal-$(1): $$proof $(4) on $$patch_name"; \
	  else \
	    echo "formal-$(1): $$proof FAILED on $$patch_name ($(PROOF_DIR)/$(1)/$$patch_name/sby.log)"; failed=1; \
	  fi; \
	done; \
	test $$failed -eq 0
endef

# Each listed survivor's proof holds
formal-lane:
	$(call proofs_run,lane,$(PROOFS_LANE),,proved)
formal-top:
	$(call proofs_run,top,$(PROOFS_TOP),,proved)

# Each proof fails on a mutant that changes a port
formal-lane-scripts:
	$(call proofs_run,lane,$(PROOF_CASES_LANE),--expect-fail,failed as expected)
formal-top-scripts:
	$(call proofs_run,top,$(PROOF_CASES_TOP),--expect-fail,failed as expected)

# proofs on the RTL of revision 2.0
include formal/rev2.mk
