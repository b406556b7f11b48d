# ==============================================================================
# config.mk
# ORFS design configuration for ernak_mgs
# ==============================================================================

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Utilization is the standard-cell area after scan replacement plus the macro
# area, over the core area less the 24 x 24 um PLL keep-out. The placement at
# LANES = 12 held 11,684 um2 of standard cells at the floorplan, with
# 8,086 um2 of macros, so 54% needs 19,770 / 0.54 + 576 = 37,187 um2 of core.
# A core of 616 rows (166.32 um) by 223.20 um gives 37,122 um2 (54.1%), and a
# 2.16 um margin on each side makes the die 227.52 x 170.64 um, which is 4:3.
# The core edges and the macro origins sit on multiples of 0.048 um so that
# the macro pins land on M4 tracks.
export DIE_WIDTH   = 227.52
export DIE_HEIGHT  = 170.64
export CORE_MARGIN_UM = 2.16

export PLL_KEEPOUT_UM = 24
export UTILIZATION_TARGET = 0.54

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

FLOW_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)
export FLOW_DIR PROJECT_ROOT

export DESIGN_NAME     = ernak_mgs
export DESIGN_NICKNAME = ernak_mgs
export PLATFORM        = asap7

export VERILOG_FILES  ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SDC_FILE       ?= $(PROJECT_ROOT)/constraints/func.sdc

export WORK_HOME      ?= $(PROJECT_ROOT)/build/flow

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

ASAP7_DIR := $(FLOW_HOME)/platforms/asap7

export ADDITIONAL_LEFS = $(ASAP7_DIR)/lef/fakeram_256x64.lef \
                         $(ASAP7_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(ASAP7_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(ASAP7_DIR)/lib/NLDM/fakeram7_128x64.lib

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# LVT comes first, so flops, ties and clock buffers are LVT. RVT stays loaded
# because the clock-gate wrapper instantiates ICGx1_ASAP7_75t_R.
export ASAP7_USE_VT       = LVT RVT SLVT
export CORNER             = WC
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS         = -noabc
export ADDER_MAP_FILE     =

# The area script maps for delay with map -B, and the speed script does not
# use the delay target. On the lanes' 16-bit accumulators it gave -36 ps at
# synthesis against -378 ps, for 7% more cell area and 19% SLVT cells. ORFS
# cannot read the period from the SDC, which sets it through a Tcl variable,
# so ABC gets its target here: 904.2 ps less 27 ps of uncertainty, 45 ps of
# OCV and about 230 ps for clock to output, setup and wires.
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 600

# DONT_USE_CELLS is given on the command line by flow.mk, because the platform
# overwrites it here.

# ------------------------------------------------------------------------------
# Timing corners
# ------------------------------------------------------------------------------

# The macros have one typical view, read at both corners and derated 10% by
# parasitics.tcl.
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export MACRO_DERATE    = 1.10

export LAYER_PARASITICS_FILE = $(FLOW_DIR)/parasitics.tcl

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

DIE_X1  = $(DIE_WIDTH)
DIE_Y1  = $(DIE_HEIGHT)
CORE_X1 = $(shell awk "BEGIN { print $(DIE_WIDTH) - $(CORE_MARGIN_UM) }")
CORE_Y1 = $(shell awk "BEGIN { print $(DIE_HEIGHT) - $(CORE_MARGIN_UM) }")

export DIE_AREA  = 0 0 $(DIE_X1) $(DIE_Y1)
export CORE_AREA = $(CORE_MARGIN_UM) $(CORE_MARGIN_UM) $(CORE_X1) $(CORE_Y1)

export POST_FLOORPLAN_TCL   = $(FLOW_DIR)/floorplan.tcl
export IO_CONSTRAINTS       = $(FLOW_DIR)/pins.tcl
export TAPCELL_TCL          = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL              = $(FLOW_DIR)/pdn.tcl

export MACRO_ROWS_HALO_X    = 2
export MACRO_ROWS_HALO_Y    = 2
export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M7

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_DIR)/supply_connect.tcl

export PRE_GLOBAL_PLACE_TCL   = $(FLOW_DIR)/repair_limits.tcl
export PRE_RESIZE_TCL         = $(FLOW_DIR)/repair_limits.tcl

# Design repair works to 80% of Liberty's 320 ps input slew, because routed
# wires came out longer than the placement and global-route estimates.
export SLEW_MARGIN            = 20

export PLACE_DENSITY          = 0.66
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT        = 100
export SKIP_REPORT_METRICS    = 1

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# SDC_FILE is not set in the later stages, so the hooks read the constraints
# under a name of their own.
export CONSTRAINTS_SDC = $(SDC_FILE)

export PRE_CTS_TCL  = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl

# Port budgets and the SRAM lead follow the built tree, so repair runs in
# cts_post.tcl after the SDC is read again.
export SKIP_CTS_REPAIR_TIMING = 1

# SLVT buffers keep the insertion delay at SS under 350 ps (326 ps at most in
# the placement-stage estimate of the first tree).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels \
                  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
                  -root_buf BUFx16f_ASAP7_75t_SL

# Hold is repaired 8 ps past zero, for the gap between the placement and
# global-route estimates and the extracted parasitics.
export HOLD_SLACK_MARGIN  = 8
export SETUP_SLACK_MARGIN = 0

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/repair_limits.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_post.tcl

# Hold in mode shift is repaired again on global-route wires, GRT_SHIFT_HOLD_MARGIN
# past zero, in a stage of its own (grt_shift.tcl).
export GRT_SHIFT_HOLD_MARGIN = 12

# ------------------------------------------------------------------------------
# Routed-database ECO
# ------------------------------------------------------------------------------

# Extraction in the ECO read shift-mode hold within 4 ps of sign-off, so a
# small margin serves there.
export ECO_HOLD_MARGIN = 3

# Detailed routing after the ECO changes the repaired nets only a little, so
# data slew is repaired to 90% of the limit there.
export ECO_SLEW_MARGIN = 10
