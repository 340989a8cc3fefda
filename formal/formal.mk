# ----------------------------------------------------------------------------
# formal.mk : proofs that surviving mutants change no port
# ----------------------------------------------------------------------------

.PHONY: formal-top formal-top-scripts

PROOF_DIR        := $(BUILD)/formal

# proof  mutant patch  bad input
PROOFS_TOP       := streamer_beat:top_mutant_streamer_beat:top_mutant_streamer_beat_low \
                    tap_sum_smallest:top_mutant_tap_sum_smallest:top_mutant_tap_sum_smallest_high \
                    dwell_wrap:top_mutant_dwell_wrap:top_mutant_dwell_revisit

# $(call proofs_run,LEVEL,PROOF LIST,FIELD,FLAG,WORD): each proof against
# the patch in FIELD 2 or 3, with the exit status that FLAG asks for
define proofs_run
	@failed=0; \
	for entry in $(2); do \
	  IFS=: read -r proof mutant bad <<< "$$entry"; \
	  patch_name=$$( [ $(3) = 2 ] && echo $$mutant || echo $$bad ); \
	  if formal/$(1)/prove.sh $(4) $$proof tests/cases/$$patch_name.patch $(PROOF_DIR)/$(1)/$$patch_name; then \
	    echo "formal-$(1): $$proof $(5) on $$patch_name"; \
	  else \
	    echo "formal-$(1): $$proof FAILED on $$patch_name ($(PROOF_DIR)/$(1)/$$patch_name/sby.log)"; failed=1; \
	  fi; \
	done; \
	test $$failed -eq 0
endef

# Each survivor's proof holds
formal-top:
	$(call proofs_run,top,$(PROOFS_TOP),2,,proved)

# Each proof fails on a mutant that changes a port
formal-top-scripts:
	$(call proofs_run,top,$(PROOFS_TOP),3,--expect-fail,failed as expected)
