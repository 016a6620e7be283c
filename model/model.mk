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

# ===========================================================================
# Generated RTL tables
# ===========================================================================
# The twiddle table, the reciprocal tables and the pilot symbols are
# written by their generators; tables-check fails if the committed files
# differ from a fresh generation.
.PHONY: tables tables-check

tables:
	$(MODEL_PYTHON) $(MODEL_DIR)/gen_twiddle.py rtl/fdc_twiddle.svh
	$(MODEL_PYTHON) $(MODEL_DIR)/gen_tables_track.py rtl

tables-check:
	rm -rf build/tables && mkdir -p build/tables
	$(MODEL_PYTHON) $(MODEL_DIR)/gen_twiddle.py build/tables/fdc_twiddle.svh
	$(MODEL_PYTHON) $(MODEL_DIR)/gen_tables_track.py build/tables
	for file in build/tables/*; do cmp $$file rtl/$$(basename $$file) || exit 1; done
	@echo "tables-check: generated tables equal the committed ones"
