# ==============================================================================
# flow.mk
# Physical-design targets for ernak_mgs
# ==============================================================================

FLOW_MK_DIR   := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_CONFIG   := $(FLOW_MK_DIR)/config.mk
FLOW_ROOT     := $(abspath $(FLOW_MK_DIR)/..)
FLOW_HOME     ?= /opt/orfs/flow
FLOW_WORK     := $(FLOW_ROOT)/build/flow
FLOW_RESULTS  := $(FLOW_WORK)/results/asap7/ernak_mgs/base
FLOW_LOGS     := $(FLOW_WORK)/logs/asap7/ernak_mgs/base
FLOW_CORES    ?= 4

# Thread counts of the flow stages, pinned so that `make signoff` with no
# arguments repeats exactly on a machine of this kind: 8 threads from
# synthesis to the shift-mode hold repair on the tree stage, 12 from global
# routing on. These are the counts that made run close13.
FLOW_CORES_EARLY ?= 8
FLOW_CORES_LATE  ?= 12

# DFFHQx4 has no scan twin, so it is kept out of synthesis. The platform
# assigns DONT_USE_CELLS after the design configuration is read, so only the
# command line can extend it.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# Extra variables for ORFS, for example VERILOG_FILES=... SDC_FILE=...
FLOW_ARGS     ?=

ORFS_BASE = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
       DESIGN_CONFIG=$(FLOW_CONFIG) \
       WORK_HOME=$(FLOW_WORK) \
       'DONT_USE_CELLS=$(FLOW_DONT_USE)' \
       $(FLOW_ARGS)
ORFS       = $(ORFS_BASE) NUM_CORES=$(FLOW_CORES_EARLY)
ORFS_LATE  = $(ORFS_BASE) NUM_CORES=$(FLOW_CORES_LATE)

OPENROAD_CHECK = openroad -no_init -no_splash -threads $(FLOW_CORES) -exit

.PHONY: flow-synth flow-floorplan flow-place flow-cts flow-shift-hold flow-grt \
        flow-grt-shift flow-route flow-eco flow-final flow-gate flow-gui flow-clean \
        flow-redo-synth flow-redo-floorplan flow-redo-place \
        check-floorplan check-floorplan-selftest

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

# Each stage writes its database under build/flow/results and starts from the
# one before it, so a stage can be run again alone with flow-redo-STAGE.
# ORFS writes the ABC period file only when the SDC changes, so a stale copy is
# removed when the configured period differs.
flow-synth:
	@results=$$($(ORFS) print-RESULTS_DIR | sed -n 's/^RESULTS_DIR: //p'); \
	period=$$($(ORFS) print-ABC_CLOCK_PERIOD_IN_PS | sed -n 's/^ABC_CLOCK_PERIOD_IN_PS: //p'); \
	if [ -f $$results/clock_period.txt ] && [ "$$(cat $$results/clock_period.txt)" != "$$period" ]; then \
	  rm -f $$results/clock_period.txt; \
	fi
	bash $(FLOW_MK_DIR)/stage_key.sh refresh
	$(ORFS) synth
	bash $(FLOW_MK_DIR)/stage_key.sh store synth

flow-floorplan: flow-synth
	$(ORFS) floorplan
	bash $(FLOW_MK_DIR)/stage_key.sh store floorplan

flow-place: flow-floorplan
	$(ORFS) place
	bash $(FLOW_MK_DIR)/stage_key.sh store place

flow-cts: flow-place
	$(ORFS) cts
	bash $(FLOW_MK_DIR)/stage_key.sh store cts

# Hold in mode shift is repaired on the tree-stage database, which then
# replaces the copy that global routing reads.
$(FLOW_RESULTS)/4_2_shift_hold.odb: $(FLOW_RESULTS)/4_1_cts.odb $(FLOW_MK_DIR)/shift_hold.tcl $(FLOW_ROOT)/constraints/shift.sdc
	env SHIFT_SDC=$(FLOW_ROOT)/constraints/shift.sdc \
	  $(ORFS) run RUN_SCRIPT=$(FLOW_MK_DIR)/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold
	test -f $@
	cp $@ $(FLOW_RESULTS)/4_cts.odb

flow-shift-hold: flow-cts $(FLOW_RESULTS)/4_2_shift_hold.odb
	bash $(FLOW_MK_DIR)/stage_key.sh store shift_hold

# Global routing sets the dfe_clk and ring_clk root delays again on its own
# wires (grt_post.tcl), and hold in mode shift is then repaired on the same
# wires. The repaired copy replaces the one that detailed routing reads.
flow-grt: flow-shift-hold
	$(ORFS_LATE) grt

$(FLOW_RESULTS)/5_1_grt_shift.odb: $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_MK_DIR)/grt_shift.tcl $(FLOW_ROOT)/constraints/shift.sdc
	env SHIFT_SDC=$(FLOW_ROOT)/constraints/shift.sdc \
	  $(ORFS_LATE) run RUN_SCRIPT=$(FLOW_MK_DIR)/grt_shift.tcl RUN_LOG_NAME_STEM=5_1_grt_shift
	test -f $@
	cp $@ $(FLOW_RESULTS)/5_1_grt.odb
	touch $@

flow-grt-shift: flow-grt $(FLOW_RESULTS)/5_1_grt_shift.odb
	bash $(FLOW_MK_DIR)/stage_key.sh store grt

flow-route: flow-grt-shift
	$(ORFS_LATE) route
	bash $(FLOW_MK_DIR)/stage_key.sh store route

# The ECO on the routed database buffers any scan port left bare and repairs
# what remains of hold in mode shift on extracted wires. Its copy replaces the
# one that the final stage reads.
$(FLOW_RESULTS)/5_4_eco.odb: $(FLOW_RESULTS)/5_3_fillcell.odb $(FLOW_MK_DIR)/eco.tcl $(FLOW_ROOT)/constraints/shift.sdc
	env SHIFT_SDC=$(FLOW_ROOT)/constraints/shift.sdc \
	  $(ORFS_LATE) run RUN_SCRIPT=$(FLOW_MK_DIR)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	test -f $@
	cp $@ $(FLOW_RESULTS)/5_route.odb
	touch $@

flow-eco: flow-route $(FLOW_RESULTS)/5_4_eco.odb
	bash $(FLOW_MK_DIR)/stage_key.sh store eco

# The final stage is a make of its own, started after the ECO, so that it reads
# the dates that the ECO left. The lock makes a concurrent call wait and then
# find the GDS up to date, instead of merging it a second time.
flow-final: flow-eco
	flock $(FLOW_WORK)/final.lock $(MAKE) --no-print-directory -f $(FLOW_MK_DIR)/flow.mk flow-final-files
	bash $(FLOW_MK_DIR)/stage_key.sh store final

include $(FLOW_MK_DIR)/finish.mk

flow-redo-synth:
	$(ORFS) clean_synth synth

flow-redo-floorplan:
	$(ORFS) clean_floorplan floorplan

flow-redo-place:
	$(ORFS) clean_place place

# CI stops at global placement, whose database already holds the scan chains.
GLOBAL_PLACE_DB := $(FLOW_RESULTS)/3_3_place_gp.odb

.PHONY: flow-global-place

flow-global-place: flow-floorplan
	$(ORFS) 3_3_place_gp

# The gate stops on unconstrained endpoints, unmatched SDC objects, illegal
# macros and unconnected supplies. ORFS pipes the run through tee, so the
# verdict is read from the log.
flow-gate: flow-global-place
	$(ORFS) run RUN_SCRIPT=$(FLOW_MK_DIR)/place_gate.tcl RUN_LOG_NAME_STEM=3_gate
	grep -q '^PLACEMENT GATE PASSED' $(FLOW_LOGS)/3_gate.log

flow-gui:
	$(ORFS) gui_place

flow-clean:
	rm -rf $(FLOW_WORK)

# ------------------------------------------------------------------------------
# Floorplan check
# ------------------------------------------------------------------------------

CHECK_DB ?= $(GLOBAL_PLACE_DB)

check-floorplan:
	cd $(FLOW_ROOT) && env CHECK_DB=$(CHECK_DB) \
	  $(OPENROAD_CHECK) scripts/check_floorplan.tcl

# The self-test turns one capture-store macro from MY to R0 and moves core_clk
# 20 um east in a copy of the placed database, and passes only if the check
# then fails on both.
SELFTEST_DIR := $(FLOW_WORK)/selftest
SELFTEST_DB  := $(SELFTEST_DIR)/faulty_place.odb
SELFTEST_LOG := $(SELFTEST_DIR)/check.log

check-floorplan-selftest:
	mkdir -p $(SELFTEST_DIR)
	cd $(FLOW_ROOT) && env CHECK_DB=$(CHECK_DB) FAULTY_DB=$(SELFTEST_DB) \
	  $(OPENROAD_CHECK) flow/floorplan_fault.tcl
	cd $(FLOW_ROOT) && if env CHECK_DB=$(SELFTEST_DB) \
	  $(OPENROAD_CHECK) scripts/check_floorplan.tcl > $(SELFTEST_LOG) 2>&1; then \
	  cat $(SELFTEST_LOG); \
	  echo "FAIL: the floorplan check passed a faulty database"; exit 1; \
	fi
	grep '^FAIL' $(SELFTEST_LOG)
	grep -q '^FAIL: macro .*u_capture_store.* orientation R0' $(SELFTEST_LOG)
	grep -q '^FAIL: core_clk' $(SELFTEST_LOG)
	@echo "PASS: the floorplan check rejects the faulty database"
