# ==============================================================================
# Makefile
# Build, test and sign-off targets of ernak_mgs
# ==============================================================================

SHELL   := /bin/bash
PYTHON  ?= python3
CONFIG  := signoff/ernak_mgs.toml
SIGNOFF := signoff run $(CONFIG)

include flow/flow.mk

.PHONY: ci test tables model vectors bench function early xcheck xcheck-selftest

# ------------------------------------------------------------------------------
# Generated sources and the reference model
# ------------------------------------------------------------------------------

# The ROM tables and the bench data are committed; these targets remake them
# and fail if the committed copies differ.
tables:
	$(PYTHON) scripts/gen_tables.py --check

vectors:
	$(PYTHON) tests/cases/generate.py --check

model:
	$(PYTHON) -m model.check_lanes

# Four-state reset check in Icarus, and its run with one reset held off
xcheck:
	bash scripts/xcheck_reset.sh

xcheck-selftest:
	bash scripts/xcheck_reset.sh --selftest

# ------------------------------------------------------------------------------
# Sign-off groups
# ------------------------------------------------------------------------------

bench:
	$(SIGNOFF) --only lock,design,bench -j $(FLOW_CORES) --out build/signoff/bench

function:
	$(SIGNOFF) --only lock,design,bench,mutants -j $(FLOW_CORES) --out build/signoff/function

early: flow-place
	$(SIGNOFF) --early $(FLOW_RESULTS)/3_place.odb

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

test: tables vectors model xcheck xcheck-selftest function

ci: test flow-gate early check-floorplan check-floorplan-selftest
