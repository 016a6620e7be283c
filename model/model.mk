# ===========================================================================
# model.mk : reference model checks and test vector cases
# ===========================================================================

MODEL_DIR    := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
CASES_DIR    := $(MODEL_DIR)/../tests/cases
MODEL_PYTHON ?= python3

.PHONY: cases model-test

cases:
	$(MODEL_PYTHON) $(MODEL_DIR)/gen_cases.py --out $(CASES_DIR)

model-test:
	$(MODEL_PYTHON) $(MODEL_DIR)/test_model.py --cases $(CASES_DIR)
