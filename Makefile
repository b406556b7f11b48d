# ==============================================================================
# Makefile
# Build, test and sign-off targets of ernak_mgs
# ==============================================================================

SHELL   := /bin/bash
PYTHON  ?= python3
CONFIG  := signoff/ernak_mgs.toml
SIGNOFF := signoff run $(CONFIG)

include flow/flow.mk

.PHONY: ci ci-placement test tables model vectors bench function early xcheck xcheck-selftest \
        signoff signoff-run own-checks own-checks-selftest scan-shift xcheck-netlist \
        clock-report hold-table shift-risk cell-report floorplan-final views picture survivor-proofs \
        lane-gates lane-gates-selftest bench-lanes bench-lanes-selftest alignment alignment-selftest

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

# Lane clock-gate enables against the search state, and the check with the
# group 2 enable tied on
lane-gates:
	bash scripts/lane_gates.sh

lane-gates-selftest:
	bash scripts/lane_gates.sh --selftest

# Every bench run at 12 and 20 lanes, and report_abort failing on the report
# sender without the held ABORTED flag
bench-lanes:
	bash scripts/bench_lanes.sh

bench-lanes-selftest:
	bash scripts/bench_lanes.sh --selftest

# SBY proofs that two surviving mutants change no output
survivor-proofs:
	bash tests/cases/prove_survivors.sh

# ------------------------------------------------------------------------------
# Sign-off groups
# ------------------------------------------------------------------------------

SIGNOFF_JOBS ?= $(FLOW_CORES)

bench:
	$(SIGNOFF) --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/bench

function:
	$(SIGNOFF) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out build/signoff/function

early: flow-global-place
	$(SIGNOFF) --early $(GLOBAL_PLACE_DB) -j $(SIGNOFF_JOBS)

# ------------------------------------------------------------------------------
# Sign-off of the routed design
# ------------------------------------------------------------------------------

FINAL_TARGET  := flow-final
FINAL_RESULTS := $(FLOW_RESULTS)
OWN_WORK      := build

FINAL_DB      := $(FINAL_RESULTS)/6_final.odb
FINAL_SPEF    := $(FINAL_RESULTS)/6_final.spef
FINAL_NETLIST := $(FINAL_RESULTS)/6_final.v
CHAIN_FILE    := $(FINAL_RESULTS)/scan_chains.txt
REPORTS       := $(OWN_WORK)/reports
OWN_CHECK     := env CHECK_DB=$(FINAL_DB) CHECK_SPEF=$(FINAL_SPEF) REPORT_DIR=$(REPORTS) \
                 openroad -no_init -no_splash -threads 2 -exit

# The full sign-off run takes 12 jobs, as in run close13.
SIGNOFF_RUN_JOBS ?= 12

signoff-run: flow-final
	$(SIGNOFF) -j $(SIGNOFF_RUN_JOBS) --out build/signoff/full

scan-shift: $(FINAL_TARGET)
	bash scripts/scan_shift.sh $(FINAL_NETLIST) $(CHAIN_FILE) $(OWN_WORK)/scan_shift

xcheck-netlist: $(FINAL_TARGET)
	bash scripts/xcheck_netlist.sh $(FINAL_NETLIST) $(OWN_WORK)/xcheck_netlist

clock-report: $(FINAL_TARGET)
	$(OWN_CHECK) scripts/clock_report.tcl

hold-table: $(FINAL_TARGET)
	$(OWN_CHECK) scripts/hold_buffers.tcl

shift-risk: $(FINAL_TARGET)
	env CHECK_CHAINS=$(CHAIN_FILE) $(OWN_CHECK) scripts/shift_risk.tcl

cell-report: $(FINAL_TARGET)
	$(OWN_CHECK) scripts/cell_report.tcl

# Cross-tree slack and the clock-pin alignment window for the integration
# notes: a report, not a sign-off check, with a self-test on a skewed SDC.
alignment: $(FINAL_TARGET)
	$(OWN_CHECK) scripts/clock_alignment.tcl

alignment-selftest: $(FINAL_TARGET)
	env SELFTEST_DB=$(FINAL_DB) SELFTEST_SPEF=$(FINAL_SPEF) bash scripts/clock_alignment_selftest.sh

# The floorplan check of the final database is a prerequisite of its own, so
# that make -k still runs it when another check fails.
floorplan-final: $(FINAL_TARGET)
	$(MAKE) check-floorplan CHECK_DB=$(FINAL_DB)

own-checks: scan-shift xcheck-netlist clock-report hold-table shift-risk cell-report floorplan-final

own-checks-selftest: $(FINAL_TARGET)
	env SELFTEST_DB=$(FINAL_DB) bash scripts/own_checks_selftest.sh
	bash scripts/scan_shift.sh --selftest $(FINAL_NETLIST) $(CHAIN_FILE) $(OWN_WORK)/scan_shift_selftest
	bash scripts/xcheck_netlist.sh --selftest $(FINAL_NETLIST) $(OWN_WORK)/xcheck_netlist_selftest

# Hand-off views: GDS, LEF, Liberty for each corner, netlist, SPEF and SDC,
# each read back once. VIEW_SOURCE may name the results folder of an earlier
# run, which is then taken as it is, without running the flow.
VIEW_SOURCE ?= $(FINAL_RESULTS)
VIEWS       ?= $(OWN_WORK)/views
VIEW_FLOW   := $(if $(filter $(abspath $(FINAL_RESULTS)),$(abspath $(VIEW_SOURCE))),$(FINAL_TARGET))
VIEW_ENV    := CHECK_DB=$(VIEW_SOURCE)/6_final.odb CHECK_SPEF=$(VIEW_SOURCE)/6_final.spef VIEW_DIR=$(VIEWS)
VIEW_TOOL   := openroad -no_init -no_splash -threads 2 -exit

views: $(VIEW_FLOW)
	mkdir -p $(VIEWS)
	cp $(VIEW_SOURCE)/6_final.gds $(VIEWS)/ernak_mgs.gds
	cp $(VIEW_SOURCE)/6_final.v $(VIEWS)/ernak_mgs.v
	cp $(VIEW_SOURCE)/6_final.spef $(VIEWS)/ernak_mgs.spef
	env $(VIEW_ENV) $(VIEW_TOOL) flow/abstract.tcl
	for mode in func shift; do \
	  env $(VIEW_ENV) VIEW_KIND=sdc VIEW_MODE=$$mode $(VIEW_TOOL) flow/views.tcl || exit 1; \
	done
	for corner in SS TT FF; do \
	  env $(VIEW_ENV) VIEW_KIND=liberty CHECK_CORNER=$$corner $(VIEW_TOOL) flow/views.tcl || exit 1; \
	done
	bash scripts/read_views.sh $(VIEWS)

# Layout picture of the routed block for the README
picture: $(FINAL_TARGET)
	klayout -b -r scripts/render_layout.py -rd src=$(FINAL_RESULTS)/6_final.def -rd dst=runs/layout.png

# Every check runs, and the target fails afterwards if any of them failed.
# The own checks run two at a time beside the sign-off run.
signoff:
	$(MAKE) flow-final
	status=0; \
	$(MAKE) -j 3 -k signoff-run own-checks own-checks-selftest || status=1; \
	exit $$status

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

test: tables vectors model xcheck xcheck-selftest lane-gates lane-gates-selftest bench-lanes bench-lanes-selftest \
      survivor-proofs function

# Sign-off groups beside the flow
ci:
	$(MAKE) -j 8 --output-sync=target --no-print-directory test ci-placement

# ORFS makes the synthesis netlist and its SDC in one rule with two targets,
# which a parallel make can run twice at once, so the flow gets a serial make.
# The checks on the placed design then take the database as it stands (-o).
ci-placement:
	$(MAKE) -j 1 flow-global-place
	$(MAKE) -j 4 -o flow-global-place flow-gate early check-floorplan check-floorplan-selftest
