# ============================================================================
# cases.mk : bench case files from the reference model
# ============================================================================

PYTHON      ?= python3
BUILD       ?= build
CASES_DIR   := tests/cases
MODEL_BUILD := $(BUILD)/model

.PHONY: cases cases-check model-test

cases:
	$(PYTHON) model/cases.py --out $(CASES_DIR)

# Regenerate into the build area and compare file by file with the committed
# cases; other folders under tests/cases are not compared.
cases-check: model-test
	rm -rf $(MODEL_BUILD)/cases
	$(PYTHON) model/cases.py --out $(MODEL_BUILD)/cases
	$(PYTHON) model/cases.py --compare $(MODEL_BUILD)/cases $(CASES_DIR)

model-test:
	$(PYTHON) model/test_vse_model.py
