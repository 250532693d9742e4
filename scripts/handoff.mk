# ============================================================================
# handoff.mk : hand-off views of the final layout
# ============================================================================

FLOW_HOME       ?= /opt/orfs/flow
HANDOFF_RESULTS ?= $(FLOW_RESULTS)
HANDOFF         ?= build/handoff
HANDOFF_LOGS     = $(HANDOFF)/logs
HANDOFF_DB       = $(HANDOFF_RESULTS)/6_final.odb
HANDOFF_RULES    = $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

# Typical only where the platform has a typical view
HANDOFF_CORNERS  = slow fast $(if $(wildcard $(SYNTH_LIB_DIR)/*_TT_nldm_*),typical)
corner_tag_slow    = SS
corner_tag_fast    = FF
corner_tag_typical = TT

# $(call corner_libraries,corner): the synthesis libraries moved to a corner
corner_libraries = $(subst _SS_,_$(corner_tag_$(1))_,$(SYNTH_LIBRARIES))

HANDOFF_VIEWS    = pqi_engine.gds pqi_engine.def pqi_engine.lef pqi_engine.v pqi_engine.spef \
                   $(HANDOFF_CORNERS:%=pqi_engine_%.lib) \
                   pqi_engine_func.sdc pqi_engine_shift.sdc spare_cells.csv

.PHONY: handoff-views
.DELETE_ON_ERROR:

handoff-views: $(HANDOFF)/MANIFEST.txt

# $(call timed,command): the command on a removed target, a check that it
# wrote the target, and the target's name and seconds
timed = rm -f $@; start=$$(date +%s); \
	{ $(1) && test -s $@ || { echo "handoff: no $(@F), see $(HANDOFF_LOGS)"; exit 1; }; } && \
	echo "handoff: $(@F) in $$(( $$(date +%s) - start )) s"

# ----------------------------------------------------------------------------
# Layout views
# ----------------------------------------------------------------------------

$(HANDOFF)/pqi_engine.gds: $(HANDOFF_RESULTS)/6_final.gds
	@mkdir -p $(HANDOFF_LOGS)
	@$(call timed,cp $< $@)

$(HANDOFF)/pqi_engine.def: $(HANDOFF_DB) flow/write_def.tcl
	@mkdir -p $(HANDOFF_LOGS)
	@$(call timed,DEF_INPUT=$< DEF_OUTPUT=$@ $(call layout_script,flow/write_def.tcl,$(HANDOFF_LOGS)/def.log))

$(HANDOFF)/pqi_engine.lef: $(HANDOFF_DB) flow/handoff_abstract.tcl
	@mkdir -p $(HANDOFF_LOGS)
	@$(call timed,HANDOFF_DB=$< HANDOFF_LEF=$@ $(call layout_script,flow/handoff_abstract.tcl,$(HANDOFF_LOGS)/lef.log))
	@grep '^abstract:' $(HANDOFF_LOGS)/lef.log

$(HANDOFF)/pqi_engine.v: $(HANDOFF_DB) flow/handoff_netlist.tcl
	@mkdir -p $(HANDOFF_LOGS)
	@$(call timed,HANDOFF_DB=$< HANDOFF_NETLIST=$@ $(call layout_script,flow/handoff_netlist.tcl,$(HANDOFF_LOGS)/netlist.log))
	@grep '^netlist:' $(HANDOFF_LOGS)/netlist.log

# ----------------------------------------------------------------------------
# Parasitics and timing views
# ----------------------------------------------------------------------------

# The flow extracts with the platform's rules in its final report. Its SPEF
# is taken where it is newer than the database, else the same rules run
# here. The rules hold one process corner, so one SPEF serves every corner.
HANDOFF_FLOW_SPEF = $(wildcard $(HANDOFF_RESULTS)/6_final.spef)

$(HANDOFF)/pqi_engine.spef: $(HANDOFF_DB) $(HANDOFF_FLOW_SPEF) flow/handoff_parasitics.tcl
	@mkdir -p $(HANDOFF_LOGS)
	@if [ -n "$(HANDOFF_FLOW_SPEF)" ] && [ "$(HANDOFF_FLOW_SPEF)" -nt $(HANDOFF_DB) ]; then \
	  echo "handoff: SPEF of the flow's final report"; \
	  $(call timed,cp $(HANDOFF_FLOW_SPEF) $@); \
	else \
	  echo "handoff: SPEF extracted with $(HANDOFF_RULES)"; \
	  $(call timed,HANDOFF_DB=$< HANDOFF_RULES=$(HANDOFF_RULES) HANDOFF_SPEF=$@ HANDOFF_THREADS=$(LAYOUT_CORES) \
	    $(call layout_script,flow/handoff_parasitics.tcl,$(HANDOFF_LOGS)/spef.log)); \
	fi

# The timing views come from the functional constraints without their
# driving cell, whose delay would otherwise count into every arc.
$(HANDOFF_LOGS)/model.sdc: constraints/func.sdc
	@mkdir -p $(HANDOFF_LOGS)
	grep -v '^ *set_driving_cell' $< > $@
	@test "$$(grep -c set_driving_cell $@)" = 0

# One corner a session: with several corners loaded, the fast view takes
# the slow corner's clock-to-output and hides hold at the top.
$(HANDOFF)/pqi_engine_%.lib: $(HANDOFF_DB) $(HANDOFF)/pqi_engine.spef $(HANDOFF_LOGS)/model.sdc flow/handoff_timing.tcl
	@for library in $(call corner_libraries,$*); do \
	  test -s $$library || { echo "handoff: no $* library $$library"; exit 1; }; \
	done
	@$(call timed,HANDOFF_CORNER=$* HANDOFF_LIBRARIES="$(strip $(call corner_libraries,$*))" \
	  HANDOFF_DB=$< HANDOFF_SPEF=$(HANDOFF)/pqi_engine.spef HANDOFF_SDC=$(HANDOFF_LOGS)/model.sdc \
	  HANDOFF_LIBERTY=$@ HANDOFF_THREADS=$(LAYOUT_CORES) \
	  $(call layout_script,flow/handoff_timing.tcl,$(HANDOFF_LOGS)/timing_$*.log))
	@grep -E '^worst slack' $(HANDOFF_LOGS)/timing_$*.log | sed 's/^/handoff: $* /'

# ----------------------------------------------------------------------------
# Constraints, spare cells and manifest
# ----------------------------------------------------------------------------

# Each mode's constraints, read on the layout and written out again, so
# that the file stands alone
$(HANDOFF)/pqi_engine_%.sdc: $(HANDOFF_DB) constraints/%.sdc flow/handoff_constraints.tcl
	@mkdir -p $(HANDOFF_LOGS)
	@$(call timed,HANDOFF_LIBRARIES="$(strip $(call corner_libraries,slow))" HANDOFF_DB=$< \
	  HANDOFF_MODE_SDC=constraints/$*.sdc HANDOFF_OUT_SDC=$@ \
	  $(call layout_script,flow/handoff_constraints.tcl,$(HANDOFF_LOGS)/sdc_$*.log))
	@if grep -q '^ *source' $@; then echo "handoff: $(@F) still sources a file"; rm -f $@; exit 1; fi

$(HANDOFF)/spare_cells.csv: $(HANDOFF_DB) scripts/spare_map.tcl
	@mkdir -p $(HANDOFF_LOGS)
	@$(call timed,SPARE_DB=$< SPARE_CSV=$@ $(call layout_script,scripts/spare_map.tcl,$(HANDOFF_LOGS)/spares.log))
	@grep '^spares:' $(HANDOFF_LOGS)/spares.log

$(HANDOFF)/MANIFEST.txt: $(addprefix $(HANDOFF)/,$(HANDOFF_VIEWS))
	cd $(HANDOFF) && for view in $(HANDOFF_VIEWS); do \
	  printf '%-26s %12d  %s\n' $$view $$(stat -c %s $$view) $$(sha256sum $$view | cut -d ' ' -f 1); \
	done > $(@F)
