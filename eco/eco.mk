# ==============================================================================
# eco.mk
# ECO 1 stages on the release 1.0 database
# ==============================================================================

# The frozen RTL, bench and flow of release 1.0 are left as they are. The
# patch in eco/ is applied to a copy under build/eco1/src, the copy is
# synthesized in a flow folder of its own, and the ECO stages start from the
# final database that the release 1.0 flow builds. Every stage is keyed on
# the content of its inputs (eco/stage.sh).

ECO_DIR      := $(FLOW_ROOT)/eco
ECO_WORK     := $(FLOW_ROOT)/build/eco1
ECO_SRC      := $(ECO_WORK)/src
ECO_KEYS     := $(ECO_WORK)/keys
ECO_FLOW     := $(ECO_WORK)/flow
ECO_RESULTS  := $(ECO_FLOW)/results/asap7/ernak_mgs/base
ECO_LOGS     := $(ECO_FLOW)/logs/asap7/ernak_mgs/base
ECO_PATCH    := $(ECO_WORK)/patch
ECO_STAGE    := bash $(ECO_DIR)/stage.sh

ECO_PATCH_FILE := $(ECO_DIR)/peak_floor.patch
RELEASE1_SHA   := $(ECO_DIR)/release1.sha256

ORFS_ECO_BASE = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
       DESIGN_CONFIG=$(FLOW_CONFIG) \
       WORK_HOME=$(ECO_FLOW) \
       'DONT_USE_CELLS=$(FLOW_DONT_USE)'
ORFS_ECO       = $(ORFS_ECO_BASE) NUM_CORES=$(FLOW_CORES_EARLY)
ORFS_ECO_LATE  = $(ORFS_ECO_BASE) NUM_CORES=$(FLOW_CORES_LATE)

ECO_START_DB    := $(FLOW_RESULTS)/6_final.odb
ECO_FINAL_DB    := $(ECO_RESULTS)/6_final.odb
ECO_FINAL_SPEF  := $(ECO_RESULTS)/6_final.spef
ECO_NETLIST     := $(ECO_RESULTS)/6_final.v
ECO_CHAIN_FILE  := $(ECO_RESULTS)/scan_chains.txt

.PHONY: eco1-src eco1-synth eco1-synth-run eco1-patch-netlist eco1-patch-netlist-run eco1-patch eco1-func eco1-shift \
        eco1-route eco1-route-run eco1-timing eco1-timing-run eco1-final eco1-final-run release1-check release1-check-selftest survivor-proofs-eco1 \
        eco1-wires eco1-wires-selftest

# ------------------------------------------------------------------------------
# Patched sources and their synthesis
# ------------------------------------------------------------------------------

# The copy is made anew each time. Later stages are keyed on content, so a
# new copy with the same content reruns nothing.
eco1-src:
	rm -rf $(ECO_SRC).new
	mkdir -p $(ECO_SRC).new
	cp -r $(FLOW_ROOT)/rtl $(FLOW_ROOT)/tb $(ECO_SRC).new/
	cd $(ECO_SRC).new && patch -p1 --no-backup-if-mismatch --forward < $(ECO_PATCH_FILE)
	rm -rf $(ECO_SRC)
	mv $(ECO_SRC).new $(ECO_SRC)

ECO_SYNTH_INPUTS = $(ECO_SRC)/rtl/*.sv $(FLOW_ROOT)/constraints/func.sdc \
                   $(FLOW_CONFIG) $(FLOW_MK_DIR)/flow.mk

eco1-synth: eco1-src
	$(ECO_STAGE) $(ECO_KEYS)/synth.key "$(ECO_RESULTS)/1_2_yosys.v" "$(ECO_SYNTH_INPUTS)" \
	  $(MAKE) --no-print-directory eco1-synth-run

# A synthesis that is not reused starts from an empty flow folder, so that
# ORFS, which goes by dates, cannot keep a netlist of other sources.
eco1-synth-run:
	rm -rf $(ECO_FLOW)
	$(ORFS_ECO) 'VERILOG_FILES=$(wildcard $(ECO_SRC)/rtl/*.sv)' synth

# The patch logic alone, mapped onto the cells that the patch stage places
eco1-patch-netlist:
	$(ECO_STAGE) $(ECO_KEYS)/patch_netlist.key "$(ECO_PATCH)/peak_floor_patch.json" \
	  "$(ECO_DIR)/peak_floor_patch.sv $(ECO_DIR)/peak_floor_entry_select.sv $(ECO_DIR)/patch_synth.tcl" \
	  $(MAKE) --no-print-directory eco1-patch-netlist-run

eco1-patch-netlist-run:
	mkdir -p $(ECO_PATCH)
	env 'PATCH_SOURCE=$(ECO_DIR)/peak_floor_patch.sv $(ECO_DIR)/peak_floor_entry_select.sv' PATCH_DIR=$(ECO_PATCH) \
	  PLATFORM_LIB_DIR=$(FLOW_HOME)/platforms/asap7/lib/NLDM TMPDIR=/tmp \
	  yosys -q -c $(ECO_DIR)/patch_synth.tcl -l $(ECO_PATCH)/synth.log

# ------------------------------------------------------------------------------
# ECO stages on the routed database
# ------------------------------------------------------------------------------

ECO_PATCH_INPUTS = $(ECO_START_DB) $(FLOW_RESULTS)/scan_chains.txt \
                   $(ECO_PATCH)/peak_floor_patch.json $(ECO_RESULTS)/1_2_yosys.v \
                   $(ECO_DIR)/eco1_patch.tcl $(ECO_DIR)/eco1_common.tcl

eco1-patch: flow-final eco1-synth eco1-patch-netlist
	$(ECO_STAGE) $(ECO_KEYS)/patch.key \
	  "$(ECO_RESULTS)/5_5_eco1_patch.odb $(ECO_RESULTS)/scan_chains.txt $(ECO_WORK)/cells_patch.txt" \
	  "$(ECO_PATCH_INPUTS)" \
	  env ECO_START_DB=$(ECO_START_DB) ECO_PATCH_JSON=$(ECO_PATCH)/peak_floor_patch.json \
	    ECO_SYNTH_NETLIST=$(ECO_RESULTS)/1_2_yosys.v ECO_CHAINS_IN=$(FLOW_RESULTS)/scan_chains.txt \
	    ECO_CHAINS_OUT=$(ECO_RESULTS)/scan_chains.txt ECO_CELLS_OUT=$(ECO_WORK)/cells_patch.txt \
	  $(ORFS_ECO_LATE) run RUN_SCRIPT=$(ECO_DIR)/eco1_patch.tcl RUN_LOG_NAME_STEM=5_5_eco1_patch

# Repair works on placement parasitics, which read the entry paths of the
# peak list 32 ps better than extraction did, so setup is repaired 30 ps past
# zero and hold 10 ps past zero.
ECO_REPAIR_ENV = SHIFT_SDC=$(FLOW_ROOT)/constraints/shift.sdc ECO_REPAIR_SETUP_MARGIN=30 ECO_REPAIR_HOLD_MARGIN=10

eco1-func: eco1-patch
	$(ECO_STAGE) $(ECO_KEYS)/func.key \
	  "$(ECO_RESULTS)/5_6_eco1_func.odb $(ECO_WORK)/cells_func.txt" \
	  "$(ECO_RESULTS)/5_5_eco1_patch.odb $(ECO_WORK)/cells_patch.txt $(ECO_DIR)/eco1_repair.tcl $(ECO_DIR)/eco1_common.tcl" \
	  env $(ECO_REPAIR_ENV) ECO_MODE=func ECO_INPUT_DB=$(ECO_RESULTS)/5_5_eco1_patch.odb \
	    ECO_OUTPUT_DB=$(ECO_RESULTS)/5_6_eco1_func.odb \
	    ECO_CELLS_FILE=$(ECO_WORK)/cells_patch.txt ECO_CELLS_OUT=$(ECO_WORK)/cells_func.txt \
	  $(ORFS_ECO_LATE) run RUN_SCRIPT=$(ECO_DIR)/eco1_repair.tcl RUN_LOG_NAME_STEM=5_6_eco1_func

eco1-shift: eco1-func
	$(ECO_STAGE) $(ECO_KEYS)/shift.key \
	  "$(ECO_RESULTS)/5_7_eco1_shift.odb $(ECO_WORK)/cells_shift.txt" \
	  "$(ECO_RESULTS)/5_6_eco1_func.odb $(ECO_WORK)/cells_func.txt $(ECO_DIR)/eco1_repair.tcl $(ECO_DIR)/eco1_common.tcl $(FLOW_ROOT)/constraints/shift.sdc" \
	  env $(ECO_REPAIR_ENV) ECO_MODE=shift ECO_INPUT_DB=$(ECO_RESULTS)/5_6_eco1_func.odb \
	    ECO_OUTPUT_DB=$(ECO_RESULTS)/5_7_eco1_shift.odb \
	    ECO_CELLS_FILE=$(ECO_WORK)/cells_func.txt ECO_CELLS_OUT=$(ECO_WORK)/cells_shift.txt \
	  $(ORFS_ECO_LATE) run RUN_SCRIPT=$(ECO_DIR)/eco1_repair.tcl RUN_LOG_NAME_STEM=5_7_eco1_shift

eco1-route: eco1-shift
	$(ECO_STAGE) $(ECO_KEYS)/route.key "$(ECO_RESULTS)/5_9_eco1_merged.odb" \
	  "$(ECO_RESULTS)/5_7_eco1_shift.odb $(ECO_WORK)/cells_shift.txt $(FLOW_RESULTS)/5_route.sdc \
	   $(ECO_DIR)/eco1_route.tcl $(ECO_DIR)/splice_routes.py $(ECO_DIR)/eco1_route_merge.tcl" \
	  $(MAKE) --no-print-directory eco1-route-run

# The router works on a scratch copy, and the routed database is built from
# the incoming DEF with the wiring of the routed nets spliced in. Held nets
# beside the nets to route keep their own wires there as ordinary
# do-not-touch nets (ECO_ROUTE_NEAR=1, eco1_route.tcl), since the router's
# checker applies no corner-spacing or end-of-line rule against the special
# holders of the other held nets.
eco1-route-run:
	rm -f $(ECO_RESULTS)/5_8_eco1_*.def $(ECO_RESULTS)/5_9_eco1_merged.odb
	env ECO_INPUT_DB=$(ECO_RESULTS)/5_7_eco1_shift.odb ECO_CELLS_FILE=$(ECO_WORK)/cells_shift.txt ECO_ROUTE_NEAR=1 \
	  ECO_DEF_IN=$(ECO_RESULTS)/5_8_eco1_in.def ECO_DEF_ROUTED=$(ECO_RESULTS)/5_8_eco1_routed.def \
	  ECO_ROUTED_NETS=$(ECO_WORK)/routed_nets.txt \
	  $(ORFS_ECO_LATE) run RUN_SCRIPT=$(ECO_DIR)/eco1_route.tcl RUN_LOG_NAME_STEM=5_8_eco1_route
	test -f $(ECO_RESULTS)/5_8_eco1_routed.def
	$(PYTHON) $(ECO_DIR)/splice_routes.py $(ECO_RESULTS)/5_8_eco1_in.def $(ECO_RESULTS)/5_8_eco1_routed.def \
	  $(ECO_WORK)/routed_nets.txt $(ECO_RESULTS)/5_8_eco1_spliced.def
	env ECO_DEF_SPLICED=$(ECO_RESULTS)/5_8_eco1_spliced.def ECO_OUTPUT_DB=$(ECO_RESULTS)/5_9_eco1_merged.odb \
	  $(ORFS_ECO_LATE) run RUN_SCRIPT=$(ECO_DIR)/eco1_route_merge.tcl RUN_LOG_NAME_STEM=5_9_eco1_merge
	test -f $(ECO_RESULTS)/5_9_eco1_merged.odb

# Setup of the changed paths on extracted wires, by swaps that keep every
# footprint (eco1_timing.tcl). The stage's own extraction reads setup about
# 5 ps better than sign-off's (run eco1b: +7.3 ps here, +2.2 ps at sign-off),
# and release 1.0's worst path, which the ECO does not touch, reads +26.6 ps
# here (+20.1 ps at sign-off). A margin of 30 ps brings every path of the
# ECO past release 1.0's worst setup with that difference to spare.
eco1-timing: eco1-route
	$(ECO_STAGE) $(ECO_KEYS)/timing.key "$(ECO_RESULTS)/5_route.odb $(ECO_RESULTS)/5_route.sdc" \
	  "$(ECO_RESULTS)/5_9_eco1_merged.odb $(FLOW_RESULTS)/5_route.sdc $(ECO_DIR)/eco1_extract.tcl $(ECO_DIR)/eco1_timing.tcl" \
	  $(MAKE) --no-print-directory eco1-timing-run

eco1-timing-run:
	env ECO_INPUT_DB=$(ECO_RESULTS)/5_9_eco1_merged.odb ECO_SPEF=$(ECO_RESULTS)/5_10_eco1_timing.spef \
	  $(ORFS_ECO_LATE) run RUN_SCRIPT=$(ECO_DIR)/eco1_extract.tcl RUN_LOG_NAME_STEM=5_10_eco1_extract
	test -f $(ECO_RESULTS)/5_10_eco1_timing.spef
	env ECO_INPUT_DB=$(ECO_RESULTS)/5_9_eco1_merged.odb ECO_OUTPUT_DB=$(ECO_RESULTS)/5_route.odb \
	  ECO_SPEF=$(ECO_RESULTS)/5_10_eco1_timing.spef ECO_VT_SETUP_MARGIN=30 \
	  $(ORFS_ECO_LATE) run RUN_SCRIPT=$(ECO_DIR)/eco1_timing.tcl RUN_LOG_NAME_STEM=5_10_eco1_timing
	test -f $(ECO_RESULTS)/5_route.odb
	cp $(FLOW_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc

# ------------------------------------------------------------------------------
# Final files of ECO 1
# ------------------------------------------------------------------------------

# The ORFS steps of the final stage run one by one on the ECO's flow folder,
# as for release 1.0 (flow/finish.mk).
ECO_FINAL_FILES := $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.v \
                   $(ECO_RESULTS)/6_final.spef $(ECO_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.gds

eco1-final: eco1-timing
	$(ECO_STAGE) $(ECO_KEYS)/final.key "$(ECO_FINAL_FILES)" \
	  "$(ECO_RESULTS)/5_route.odb $(ECO_RESULTS)/5_route.sdc $(FLOW_CONFIG) $(MERGE_INPUTS)" \
	  $(MAKE) --no-print-directory eco1-final-run

eco1-final-run:
	rm -f $(ECO_RESULTS)/6_*
	$(ORFS_ECO_LATE) do-6_1_fill
	cp $(ECO_RESULTS)/5_route.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(ORFS_ECO_LATE) do-6_report
	cp $(ECO_RESULTS)/5_route.sdc $(ECO_RESULTS)/6_final.sdc
	$(ORFS_ECO_LATE) do-klayout_tech
	$(ORFS_ECO_LATE) do-klayout
	$(ORFS_ECO_LATE) do-gds-merged
	cp $(ECO_RESULTS)/6_1_merged.gds $(ECO_RESULTS)/6_final.gds

# ------------------------------------------------------------------------------
# Wiring of the nets that the ECO did not route
# ------------------------------------------------------------------------------

# Every net that the route stage did not route again keeps release 1.0's
# wiring, patches included, in the final DEF. The self-test moves one
# coordinate of one such net and must see the comparison fail.
eco1-wires: eco1-final
	$(PYTHON) $(ECO_DIR)/compare_wires.py $(FLOW_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.def \
	  $(ECO_WORK)/routed_nets.txt

eco1-wires-selftest: eco1-final
	$(PYTHON) $(ECO_DIR)/compare_wires.py --selftest $(FLOW_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.def \
	  $(ECO_WORK)/routed_nets.txt

# ------------------------------------------------------------------------------
# Release 1.0 stays as built
# ------------------------------------------------------------------------------

# The ECO reads the release 1.0 database and never writes it. This check
# compares the database that make built with the hash of release 1.0, which
# is sha256sum's output for the final database of run release1.
release1-check: flow-final
	cd $(FLOW_RESULTS) && sha256sum --check $(RELEASE1_SHA)

# The same comparison against a hash with its first digit changed must fail.
release1-check-selftest: flow-final
	mkdir -p $(ECO_WORK)
	sed -E 's/^0/1/; t; s/^[1-9a-f]/0/' $(RELEASE1_SHA) > $(ECO_WORK)/release1_wrong.sha256
	cd $(FLOW_RESULTS) && if sha256sum --check $(ECO_WORK)/release1_wrong.sha256; then \
	  echo "FAIL: the release 1.0 hash check passed a wrong hash"; exit 1; \
	fi
	@echo "PASS: the release 1.0 hash check rejects a wrong hash"

# ------------------------------------------------------------------------------
# Survivor proofs on the patched RTL
# ------------------------------------------------------------------------------

# The sign-off mutant draw of ECO 1 leaves the same three survivors as release
# 1.0 (2, 19, and the ring node's energy acknowledge reset, drawn as 99). The
# SBY proofs of two of them run again on the patched ring node, core
# registers and serving state.
survivor-proofs-eco1: eco1-src
	rm -rf $(ECO_WORK)/survivor_proofs
	mkdir -p $(ECO_WORK)/survivor_proofs
	sed -e 's|^\.\./\.\./rtl/|$(ECO_SRC)/rtl/|' -e 's|^\.\./\.\./tb/|$(FLOW_ROOT)/tb/|' \
	    -e 's|^\([a-z_]*\.sv\)$$|$(FLOW_ROOT)/tests/cases/\1|' \
	    $(FLOW_ROOT)/tests/cases/survivor_proofs.sby > $(ECO_WORK)/survivor_proofs/survivor_proofs.sby
	cd $(ECO_WORK)/survivor_proofs && sby -f -j 2 --prefix survivor survivor_proofs.sby
