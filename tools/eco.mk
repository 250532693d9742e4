# ============================================================================
# eco.mk : laypnr and eqcheck calls of the revision B respin
# ============================================================================

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The stock flow on laypnr in a variant of its own, beside revision A's
# results and on the same settings, the sign-off aim included
REVB_LAYOUT = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                FLOW_HOME=$(FLOW_HOME) \
                DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
                WORK_HOME=$(CURDIR)/$(REVB_WORK) \
                FLOW_VARIANT=revb \
                FLOW_NETLIST=$(CURDIR)/$(SYNTH_NETLIST) \
                OPENROAD_EXE=/usr/local/bin/laypnr \
                NUM_CORES=$(REVB_CORES) \
                DONT_USE_CELLS="$(FLOW_DONT_USE)" \
                $(LAYOUT_AIM_SETTINGS)

# $(call revb_eco,log): the change script on revision A's database
revb_eco = ECO_START_ODB=$(abspath $(REVA_ODB)) ECO_START_SDC=$(abspath $(REVA_SDC)) ECO_CHANGES="$(REVB_CHANGES)" \
  $(REVB_LAYOUT) run RUN_SCRIPT=$(CURDIR)/flow/eco_revb.tcl RUN_LOG_NAME_STEM=6_0_eco > $(1) 2>&1

# $(call revb_finish,log): final report, DEF, netlist and SPEF, then the GDS
revb_finish = $(REVB_LAYOUT) do-6_report do-gds > $(1) 2>&1

# $(call revb_report,log): slack, cells and flavours of the final database
revb_report = REPORT_STAGE=6_final $(REVB_LAYOUT) run RUN_SCRIPT=$(CURDIR)/flow/report_stage.tcl \
  RUN_LOG_NAME_STEM=6_stage_report > $(1) 2>&1

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# The routed netlist of revision B against the patched RTL, by the job of
# tools/equiv.mk. Only exit 0 passes.
REVB_EQUIV = $(CHECKS_BUILD)/equiv_revb

revb-equiv: RTL_FILE_LIST = $(REVB_FILES)
revb-equiv: $(REVB_RESULTS)/6_final.v $(REVB_FILES)
	$(call equiv_prepare,$(REVB_RESULTS)/6_final.v,$(REVB_EQUIV))
	$(call equiv_run,$(REVB_EQUIV))
	test "$$(cat $(REVB_EQUIV)/exit)" = 0
