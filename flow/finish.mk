# ==============================================================================
# finish.mk
# Final-stage file rules for ernak_mgs
# ==============================================================================

# ORFS finish merges the GDS on every call, because its merge rule depends on
# the phony check-klayout. These rules call the ORFS steps of the final stage
# one by one instead, so each output is made only when an input is newer.

ASAP7_PLATFORM := $(FLOW_HOME)/platforms/asap7

FINAL_OUTPUTS := $(FLOW_RESULTS)/6_1_fill.odb $(FLOW_RESULTS)/6_1_fill.sdc \
                 $(FLOW_RESULTS)/6_final.def $(FLOW_RESULTS)/6_final.odb \
                 $(FLOW_RESULTS)/6_final.v $(FLOW_RESULTS)/6_final.spef \
                 $(FLOW_RESULTS)/6_final.sdc $(FLOW_LOGS)/6_report.log \
                 $(FLOW_RESULTS)/6_1_merged.gds $(FLOW_RESULTS)/6_final.gds

.PHONY: flow-final-files

flow-final-files: $(FINAL_OUTPUTS)

# ------------------------------------------------------------------------------
# Mode func setup
# ------------------------------------------------------------------------------

# The routed-database ECO repairs mode shift alone. Setup in mode func and
# the SRAM clock lead are then met by threshold swaps on the ECO's database
# (close.tcl), with parasitics extracted in a session of their own
# (close_extract.tcl). The swapped copy replaces the routed database that the
# fill step reads. The setup swaps aim at 10 ps, because the stage's
# extraction read the worst path 1.3 ps better than sign-off did in run
# release11. The lead floor of 12 ps on the session's early arrivals took
# only the bank whose lead the clock report put under 15 ps at FF there.
CLOSE_FILES := $(FLOW_MK_DIR)/close.tcl $(FLOW_MK_DIR)/close_extract.tcl $(FLOW_MK_DIR)/close_names.tcl
CLOSE_ENV   := CLOSE_INPUT_DB=$(FLOW_RESULTS)/5_4_eco.odb CLOSE_SPEF=$(FLOW_RESULTS)/5_5_close.spef

$(FLOW_RESULTS)/5_5_close.odb: $(FLOW_RESULTS)/5_4_eco.odb $(FLOW_RESULTS)/eco.key $(CLOSE_FILES) \
                               $(FLOW_ROOT)/constraints/func.sdc $(FLOW_MK_DIR)/finish.mk
	env $(CLOSE_ENV) $(ORFS_LATE) run RUN_SCRIPT=$(FLOW_MK_DIR)/close_extract.tcl \
	  RUN_LOG_NAME_STEM=5_5_close_extract
	env $(CLOSE_ENV) CLOSE_OUTPUT_DB=$@ FUNC_SDC=$(FLOW_ROOT)/constraints/func.sdc \
	  CLOSE_SETUP_MARGIN=10 CLOSE_LEAD_FLOOR=12 \
	  $(ORFS_LATE) run RUN_SCRIPT=$(FLOW_MK_DIR)/close.tcl RUN_LOG_NAME_STEM=5_5_close
	test -f $@
	cp $@ $(FLOW_RESULTS)/5_route.odb
	touch $@

# ------------------------------------------------------------------------------
# Fill and constraints
# ------------------------------------------------------------------------------

# The ECO key is rewritten only when the content of an input of the ECO or an
# earlier stage changes, so it stands for those inputs here.
$(FLOW_RESULTS)/6_1_fill.odb: $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_5_close.odb \
                              $(FLOW_RESULTS)/eco.key $(FLOW_CONFIG) $(FLOW_MK_DIR)/finish.mk
	$(ORFS_LATE) do-6_1_fill

$(FLOW_RESULTS)/6_1_fill.sdc $(FLOW_RESULTS)/6_final.sdc: $(FLOW_RESULTS)/5_route.sdc
	cp $< $@

# ------------------------------------------------------------------------------
# Final database, netlist and parasitics
# ------------------------------------------------------------------------------

# A dry run (make -n) lists this step but not the merge after it, because
# make does not date the outputs of a grouped rule as new without running it.
$(FLOW_RESULTS)/6_final.def $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.v \
$(FLOW_RESULTS)/6_final.spef $(FLOW_LOGS)/6_report.log &: \
    $(FLOW_RESULTS)/6_1_fill.odb $(FLOW_RESULTS)/6_1_fill.sdc
	$(ORFS_LATE) do-6_report

# ------------------------------------------------------------------------------
# GDS merge
# ------------------------------------------------------------------------------

MERGE_INPUTS := $(ASAP7_PLATFORM)/KLayout/asap7.lyt \
                $(ASAP7_PLATFORM)/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,L R SL,$(ASAP7_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# The KLayout technology file is written again before each merge, as ORFS
# does in do-gds, so its date in the objects folder does not matter.
$(FLOW_RESULTS)/6_1_merged.gds: $(FLOW_RESULTS)/6_final.def $(MERGE_INPUTS)
	$(ORFS_LATE) do-klayout_tech
	$(ORFS_LATE) do-klayout
	$(ORFS_LATE) do-gds-merged
	test -s $@

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_1_merged.gds
	cp $< $@
