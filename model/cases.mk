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

# ----------------------------------------------------------------------------
# Rate goal on a bad case
# ----------------------------------------------------------------------------
# Sign-off runs the bench on the case bad_blanking alone, with the locked
# limits, and the goal on the rate must fail. The goal on the die area has
# no figure in this run and fails as well, so only the rate's item is read.
SIGNOFF   ?= signoff
RATE_JOBS ?= 4
RATE_BAD  := $(BUILD)/rate_bad

.PHONY: rate-bad

rate-bad:
	@rm -rf $(RATE_BAD) && mkdir -p $(RATE_BAD)
	@$(PYTHON) -c 'import json, sys; design = json.load(open("design.json")); \
	  design["bench"]["plusargs"] = ["+test=bad_blanking"]; json.dump(design, sys.stdout, indent=2)' \
	  > $(RATE_BAD)/design.json
	@printf '%s\n' 'include = "signoff/salerno_vse.limits.toml"' 'design  = "$(RATE_BAD)/design.json"' \
	  '[[macro]]' 'name  = "fakeram_256x128"' 'model = ["tb/models/fakeram_256x128.sv"]' \
	  '[[macro]]' 'name  = "fakeregfile_128x64"' 'model = ["tb/models/fakeregfile_128x64.sv"]' \
	  > $(RATE_BAD)/rate_bad.toml
	@if $(SIGNOFF) run $(RATE_BAD)/rate_bad.toml --only design,bench,goals -j $(RATE_JOBS) \
	    --out $(RATE_BAD)/signoff > $(RATE_BAD)/signoff.log 2>&1; then \
	  echo "rate-bad: sign-off passed the case bad_blanking"; exit 1; fi
	@grep -q "^PASS  bench" $(RATE_BAD)/signoff.log || \
	  { echo "rate-bad: the bench did not pass the case"; tail -5 $(RATE_BAD)/signoff.log; exit 1; }
	@grep -q "fail bench_cycles_per_pixel" $(RATE_BAD)/signoff.log || \
	  { echo "rate-bad: refused for another reason"; tail -5 $(RATE_BAD)/signoff.log; exit 1; }
	@echo "rate-bad: the rate goal refused bad_blanking as expected: $$(grep -m1 -o 'fail bench_cycles_per_pixel.*' $(RATE_BAD)/signoff.log)"
