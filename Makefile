# ===========================================================================
# Makefile : FDC block build, checks and sign-off
# ===========================================================================

SHELL   := /bin/bash
PYTHON  ?= python3
SIGNOFF ?= signoff

.DEFAULT_GOAL := all

include model/model.mk
include flow/flow.mk
include flow/sq.mk
include flow/handoff.mk
include flow/eco.mk
include flow/layout_checks.mk
include flow/sync_mtbf.mk
include flow/power_checks.mk
include tests/unit/unit.mk

.PHONY: all ci function lint

all: place

# ===========================================================================
# Function
# ===========================================================================
function:
	$(SIGNOFF) run signoff/fdc.toml --only lock,design,bench,coverage,mutants

# ===========================================================================
# Continuous integration
# ===========================================================================
# Function sign-off with coverage and mutants, the model's checks, the flow
# through placement, the
# placed netlist against the RTL, the early sign-off and the floorplan
# targets, each check also seen to fail on a bad input; the square
# derivative through placement with its early sign-off and floorplan
# targets
ci: function model-test tables-check unit unit-bad bench-fast bench-fast-bad bench-fast-reset bench-fast-reset-bad cases-grade-bad bench-late-reset bench-late-reset-bad bench-load-start bench-load-start-bad place equiv early check-floorplan check-floorplan-bad \
    sq-place sq-early sq-check-floorplan sq-check-floorplan-bad
