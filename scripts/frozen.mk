# ----------------------------------------------------------------------------
# frozen.mk : released files checked against their manifest
# ----------------------------------------------------------------------------

FROZEN_MANIFEST  := signoff/frozen.sha256
FROZEN_ROOT      ?= .
FROZEN_DIR       := $(BUILD)/checks/frozen

# Files of releases 1.0, 1.1 and 2.0, as found at the last commit of 2.0.
# Patterns are matched against that commit, never against the working tree.
FROZEN_COMMIT    := da2977f
FROZEN_TITLE     := files of releases 1.0, 1.1 and 2.0 as released
FROZEN_GROUPS    := rtl tb eco rev2/rtl.patch rev2/*.mk formal/rev2.mk \
                    constraints/dpd_lane.*.sdc constraints/dpd_top.*.sdc \
                    flow/lib flow/scan flow/dpd_lane flow/dpd_top flow/dpd_top_eco1 \
                    flow/dpd_lane_rev2 flow/dpd_top_rev2 \
                    signoff/dpd_lane.toml signoff/dpd_top.toml signoff/dpd_top_eco1.toml \
                    signoff/dpd_lane_rev2.toml signoff/dpd_top_rev2.toml \
                    signoff/dpd_lane.timing.toml signoff/dpd_top.timing.toml signoff/dpd_top_rev2.timing.toml \
                    signoff/dpd_lane.limits.toml signoff/dpd_top.limits.toml \
                    designs/*.json

.PHONY: check-frozen check-frozen-scripts frozen-manifest

# ============================================================================
# Check
# ============================================================================
check-frozen:
	@python3 scripts/frozen.py $(FROZEN_MANIFEST) --root $(FROZEN_ROOT)

# ============================================================================
# Bad inputs
# ============================================================================
# Each case runs on a copy of the listed files, so the working tree is only
# read. The clean copy must pass before the changed ones are judged.
frozen_copy = rm -rf $(1) && mkdir -p $(1) && \
              sed -n 's/^[0-9a-f]\{64\}  //p' $(FROZEN_MANIFEST) | tar -cf - -T - | tar -xf - -C $(1)

check-frozen-scripts:
	@$(call frozen_copy,$(FROZEN_DIR)/clean)
	@python3 scripts/frozen.py $(FROZEN_MANIFEST) --root $(FROZEN_DIR)/clean > $(FROZEN_DIR)/clean.log \
	  || { cat $(FROZEN_DIR)/clean.log; echo "check-frozen-scripts: frozen.py failed an unchanged copy"; exit 1; }
	@$(call frozen_copy,$(FROZEN_DIR)/changed)
	@printf '#' | dd of=$(FROZEN_DIR)/changed/rtl/dpd_lane.sv bs=1 seek=0 conv=notrunc status=none
	@! cmp -s rtl/dpd_lane.sv $(FROZEN_DIR)/changed/rtl/dpd_lane.sv
	@if python3 scripts/frozen.py $(FROZEN_MANIFEST) --root $(FROZEN_DIR)/changed > $(FROZEN_DIR)/changed.log; then \
	  echo "check-frozen-scripts: frozen.py passed a changed byte"; exit 1; fi
	@grep -qx 'frozen: FAIL: rtl/dpd_lane.sv changed' $(FROZEN_DIR)/changed.log
	@$(call frozen_copy,$(FROZEN_DIR)/deleted)
	@rm $(FROZEN_DIR)/deleted/tb/dpd_top_tb.sv
	@if python3 scripts/frozen.py $(FROZEN_MANIFEST) --root $(FROZEN_DIR)/deleted > $(FROZEN_DIR)/deleted.log; then \
	  echo "check-frozen-scripts: frozen.py passed a deleted file"; exit 1; fi
	@grep -qx 'frozen: FAIL: tb/dpd_top_tb.sv missing' $(FROZEN_DIR)/deleted.log
	@: > $(FROZEN_DIR)/empty.sha256
	@if python3 scripts/frozen.py $(FROZEN_DIR)/empty.sha256 --root $(FROZEN_DIR)/clean > $(FROZEN_DIR)/empty.log; then \
	  echo "check-frozen-scripts: frozen.py passed an empty manifest"; exit 1; fi
	@grep -q 'FAIL: .* lists no files' $(FROZEN_DIR)/empty.log
	@awk '!/^#/ && !cut { $$0 = substr($$0, 2); cut = 1 } { print }' $(FROZEN_MANIFEST) > $(FROZEN_DIR)/unparsed.sha256
	@if python3 scripts/frozen.py $(FROZEN_DIR)/unparsed.sha256 --root $(FROZEN_DIR)/clean > $(FROZEN_DIR)/unparsed.log; then \
	  echo "check-frozen-scripts: frozen.py passed an unparsed line"; exit 1; fi
	@grep -q 'FAIL: .*:[0-9]*: line unparsed' $(FROZEN_DIR)/unparsed.log
	@echo outside > $(FROZEN_DIR)/outside.txt
	@{ cat $(FROZEN_MANIFEST); cd $(FROZEN_DIR)/clean && sha256sum ../outside.txt; } > $(FROZEN_DIR)/outside.sha256
	@if python3 scripts/frozen.py $(FROZEN_DIR)/outside.sha256 --root $(FROZEN_DIR)/clean > $(FROZEN_DIR)/outside.log; then \
	  echo "check-frozen-scripts: frozen.py passed a path outside the repository"; exit 1; fi
	@grep -q 'FAIL: .* \.\./outside\.txt is outside the repository' $(FROZEN_DIR)/outside.log
	@echo "check-frozen-scripts: frozen.py failed on a changed byte, a deleted file, an empty manifest," \
	  "an unparsed line and a path outside the repository"

# ============================================================================
# Manifest
# ============================================================================
# Only for a new release: set FROZEN_COMMIT to its last commit and add its
# files to FROZEN_GROUPS. Rewriting the manifest at any other time would
# accept whatever changed since the release.
frozen-manifest:
	@python3 scripts/frozen.py --write $(FROZEN_MANIFEST) --commit $(FROZEN_COMMIT) --title '$(FROZEN_TITLE)' \
	  $(foreach group,$(FROZEN_GROUPS),'$(group)')
