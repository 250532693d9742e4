# ============================================================================
# flow.mk : synthesis and layout tool invocations
# ============================================================================

FLOW_HOME    ?= /opt/orfs/flow
# The layout tool's results repeat exactly only at one thread count, so it
# is pinned here for every run, CI's included
LAYOUT_CORES ?= 8

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_LIB_DIR   = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_LIBRARIES = $(foreach flavour,RVT LVT SLVT, \
                    $(wildcard $(SYNTH_LIB_DIR)/asap7sc7p5t_AO_$(flavour)_SS_nldm_211120.lib.gz) \
                    $(wildcard $(SYNTH_LIB_DIR)/asap7sc7p5t_INVBUF_$(flavour)_SS_nldm_220122.lib.gz) \
                    $(wildcard $(SYNTH_LIB_DIR)/asap7sc7p5t_OA_$(flavour)_SS_nldm_211120.lib.gz) \
                    $(wildcard $(SYNTH_LIB_DIR)/asap7sc7p5t_SIMPLE_$(flavour)_SS_nldm_211120.lib.gz) \
                    $(SYNTH_LIB_DIR)/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib) \
                  $(foreach macro,$(SRAM_MACROS),$(SYNTH_LIB_DIR)/$(macro).lib)

# $(call synthesize,netlist,file list,constraints,log)
synthesize = gatesyn tools/synth.tcl $(1) $(2) $(3) "$(FLOW_DONT_USE)" $(SYNTH_LIBRARIES) > $(4) 2>&1

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The stock flow on the router, from the synthesized netlist. The platform
# sets DONT_USE_CELLS itself, so it is given on the command line.
LAYOUT_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                FLOW_HOME=$(FLOW_HOME) \
                DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
                WORK_HOME=$(CURDIR)/$(FLOW_WORK) \
                FLOW_NETLIST=$(CURDIR)/$(SYNTH_NETLIST) \
                OPENROAD_EXE=/usr/local/bin/laypnr \
                NUM_CORES=$(LAYOUT_CORES) \
                DONT_USE_CELLS="$(FLOW_DONT_USE)" \
                $(LAYOUT_AIM_SETTINGS)

# Every step aims at sign-off's timing (PNR_AIM), estimates follow the
# extraction rules, and a last repair runs on the extracted routed wires.
# LAYOUT_AIM=0 gives the stock estimates and no repair after routing.
LAYOUT_AIM ?= 1
ifeq ($(LAYOUT_AIM),1)
LAYOUT_AIM_SETTINGS = PNR_AIM=1 \
                      LAYER_PARASITICS_FILE=$(CURDIR)/tools/hooks/parasitics.tcl \
                      POST_DETAIL_ROUTE_TCL=$(CURDIR)/tools/hooks/route_repair.tcl \
                      ROUTE_SETUP_MARGIN=10 \
                      ROUTE_HOLD_MARGIN=5
endif

# Later stages keep the copied netlist, else every call starts over
LAYOUT_STAGE = $(LAYOUT_FLOW) -o $(CURDIR)/$(FLOW_RESULTS)/1_2_yosys.v -o $(CURDIR)/$(FLOW_RESULTS)/1_2_yosys.sdc

# $(call layout_script,script,log): a Tcl script on a saved database
layout_script = /usr/local/bin/laypnr -exit $(1) > $(2) 2>&1

# $(call layout_report,stage,log): a stage's figures, in the flow's setting
layout_report = REPORT_STAGE=$(1) $(LAYOUT_STAGE) run RUN_SCRIPT=$(CURDIR)/flow/report_stage.tcl > $(2) 2>&1
