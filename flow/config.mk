# ============================================================================
# config.mk : layout settings of pqi_engine for the ORFS flow
# ============================================================================

FLOW_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export PLATFORM                      = asap7
export DESIGN_NAME                   = pqi_engine
export DESIGN_NICKNAME               = pqi_engine

export SYNTH_NETLIST_FILES           = $(FLOW_NETLIST)
export SDC_FILE                      = $(FLOW_PROJECT)/constraints/flow.sdc

# The SDC is sourced again after the clock tree, when SDC_FILE is unset
export FLOW_SDC                      = $(FLOW_PROJECT)/constraints/flow.sdc
export FLOW_SCRIPTS                  = $(FLOW_PROJECT)/flow

# ----------------------------------------------------------------------------
# Cells and corners
# ----------------------------------------------------------------------------

# RVT first: it gives the flops and clock buffers
export ASAP7_USE_VT                  = RVT LVT SLVT
export CORNER                        = WC

# The cells that no step may use stand in flow/flow.mk: the platform sets
# DONT_USE_CELLS itself, so they are given on make's command line.

SRAM_MACROS                          = fakeram7_256x34 fakeram_256x128 fakeram7_64x256 fakeram_256x64 fakeram_32x46
export ADDITIONAL_LEFS               = $(foreach macro,$(SRAM_MACROS),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
export ADDITIONAL_LIBS               = $(foreach macro,$(SRAM_MACROS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)

export CORNERS                       = slow fast
export SLOW_LIB_FILES                = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES                = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Clock wires estimated on M5, M8 and M9 given a resistance
export LAYER_PARASITICS_FILE         = $(FLOW_SCRIPTS)/parasitics.tcl

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Core 2:1, long west to east, sized at RTL freeze (commit 5e390ee) for 60%
# of cells and macros together: 623 rows of 6,241 sites. The outline is now
# fixed, and later netlists fill it as they come.
export DIE_AREA                      = 0 0 341.092 172.546
export CORE_AREA                     = 2.052 2.160 339.066 170.370

export MACRO_PLACEMENT_TCL           = $(FLOW_SCRIPTS)/floorplan.tcl
export MACRO_PLACE_HALO              = 2 2
export MACRO_ROWS_HALO_X             = 2
export MACRO_ROWS_HALO_Y             = 2
export PRE_FLOORPLAN_TCL             = $(FLOW_SCRIPTS)/scan_swap.tcl

export IO_CONSTRAINTS                = $(FLOW_SCRIPTS)/pins.tcl
export IO_PLACER_H                   = M4 M6
export IO_PLACER_V                   = M5 M7

export TAPCELL_TCL                   = $(FLOW_SCRIPTS)/tapcell.tcl
export PDN_TCL                       = $(FLOW_SCRIPTS)/pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY                 = 0.62
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL         = $(FLOW_SCRIPTS)/spares.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

export PRE_CTS_TCL                   = $(FLOW_SCRIPTS)/cts_pre.tcl
export POST_CTS_TCL                  = $(FLOW_SCRIPTS)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING        = 1
# CTS_ARGS replaces the stock arguments, so clustering and clock net
# repair are named again
export CTS_ARGS                      = -max_skew 30 -sink_clustering_enable -repair_clock_nets \
                                       -buf_list {BUFx12_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx4_ASAP7_75t_R}

# ----------------------------------------------------------------------------
# Repair and routing
# ----------------------------------------------------------------------------

export HOLD_SLACK_MARGIN             = 15
export SETUP_SLACK_MARGIN            = 0
export MIN_ROUTING_LAYER             = M2
# The tree is built on M5 estimates of its wires. Routed from M4 up, the
# clock came out 30 ps late against the rest in the macro channels around
# the completion pins, and the port registers there left the 30 ps band.
export MIN_CLK_ROUTING_LAYER         = M5
export MAX_ROUTING_LAYER             = M7
export SKIP_REPORT_METRICS           = 1
