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

# The generator must refuse reset_both_late at 10.0 ns, where its fourth
# block ends before the reset that should cut it. It must also refuse
# workload_fast at 13.0 ns, whose blocks come before the schedule is free,
# and back_to_back without its entry among the edge cases, whose sixth
# block then starts only at some clk_fe phases.
.PHONY: cases-grade-bad
cases-grade-bad:
	rm -rf build/cases_bad && mkdir -p build/cases_bad
	if $(MODEL_PYTHON) $(MODEL_DIR)/gen_cases.py --out build/cases_bad --grade 10.0 reset_both_late \
	    > build/cases_bad/gen.log 2>&1; then echo "gen_cases wrote reset_both_late for 10.0 ns"; exit 1; fi
	grep -q 'reset_both_late: the block cut by the reset .* ends before it at 10.0 ns' build/cases_bad/gen.log
	cat build/cases_bad/gen.log
	if $(MODEL_PYTHON) $(MODEL_DIR)/gen_cases.py --out build/cases_bad --grade 13.0 workload_fast \
	    > build/cases_bad/rate.log 2>&1; then echo "gen_cases wrote workload_fast for 13.0 ns"; exit 1; fi
	grep -q 'workload_fast: the block ending .* by 3937.50 core cycles at 13.0 ns' build/cases_bad/rate.log
	cat build/cases_bad/rate.log
	if $(MODEL_PYTHON) -c 'import sys; sys.path.insert(0, "$(MODEL_DIR)"); import gen_cases; \
	    gen_cases.CASE_EDGES.clear(); sys.exit(gen_cases.main())' --out build/cases_bad back_to_back \
	    > build/cases_bad/edge.log 2>&1; then echo "gen_cases wrote back_to_back as an ordinary case"; exit 1; fi
	grep -q 'back_to_back: the block ending .* by 3956.25 core cycles at 10.0 ns' build/cases_bad/edge.log
	cat build/cases_bad/edge.log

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
