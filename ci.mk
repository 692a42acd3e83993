# ============================================================================
# ci.mk : continuous integration targets
# ============================================================================

CI_JOBS ?= 6

.PHONY: ci ci-model ci-function ci-slice-function ci-layout

# ----------------------------------------------------------------------------
# Entry
# ----------------------------------------------------------------------------
# The function checks and the flow run side by side, each with its own cores.
ci:
	$(MAKE) -j 3 ci-model ci-function ci-layout

# ----------------------------------------------------------------------------
# Reference model and cases
# ----------------------------------------------------------------------------
ci-model:
	$(MAKE) -f model/cases.mk cases-check

# ----------------------------------------------------------------------------
# Bench, mutants and design files
# ----------------------------------------------------------------------------
ci-function:
	$(SIGNOFF) run signoff/salerno_vse.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(BUILD)/signoff/ci_top
	$(SIGNOFF) run signoff/slice.toml --only lock,design,bench,coverage -j $(CI_JOBS) --out $(BUILD)/signoff/ci_slice

# ----------------------------------------------------------------------------
# Flow through global placement, floorplan rules, early constraint checks
# ----------------------------------------------------------------------------
ci-layout:
	$(MAKE) ci-flow
	$(MAKE) check-floorplan-bad
	$(MAKE) early-slice
	$(MAKE) early-top
