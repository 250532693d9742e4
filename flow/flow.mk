# ============================================================================
# flow.mk : synthesis, layout stages, early sign-off and checks
# ============================================================================

FLOW_BUILD      = build/flow
FLOW_WORK       = $(FLOW_BUILD)/orfs
FLOW_RESULTS    = $(FLOW_WORK)/results/asap7/pqi_engine/base
FLOW_REPORTS    = $(FLOW_WORK)/reports/asap7/pqi_engine/base
FLOW_LOGS       = $(FLOW_WORK)/logs/asap7/pqi_engine/base

RTL_FILE_LIST  ?= rtl/files.f
SYNTH_NETLIST   = $(FLOW_BUILD)/synth/pqi_engine.v
SYNTH_LOG       = $(FLOW_BUILD)/synth/synth.log

SRAM_MACROS     = fakeram7_256x34 fakeram_256x128 fakeram7_64x256 fakeram_256x64 fakeram_32x46

# Cells that neither synthesis nor layout may use: the platform's weak and
# fixed-size cells, scan flops (swapped in by the layout flow), clock gates
# (by hand, and synthesis's own gating takes one kind), and DFFHQx4, which
# has no scan twin.
FLOW_DONT_USE   = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

.PHONY: synth floorplan place cts route final ir-drop early picture check-floorplan check-floorplan-negative

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL_FILE_LIST) $(shell cat $(RTL_FILE_LIST) 2>/dev/null) constraints/flow.sdc constraints/func.sdc \
                  tools/synth.tcl
	mkdir -p $(dir $@)
	$(call synthesize,$@,$(RTL_FILE_LIST),constraints/flow.sdc,$(SYNTH_LOG))
	grep -E 'FLOW-040|cells' $(SYNTH_LOG) | head -3

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

# Each stage keeps its database in the results folder, so a later call
# starts again from the first stage whose inputs changed.
$(FLOW_RESULTS)/1_synth.odb: $(SYNTH_NETLIST) constraints/flow.sdc constraints/func.sdc
	rm -rf $(FLOW_RESULTS)/1_* $(FLOW_RESULTS)/2_* $(FLOW_RESULTS)/3_* $(FLOW_RESULTS)/4_* $(FLOW_RESULTS)/5_* $(FLOW_RESULTS)/6_*
	$(LAYOUT_FLOW) synth

# The stock flow's stages follow their databases' dates alone, so the
# layout's own settings, hooks and constraints are followed by content: a
# change in any of them starts the layout again from the floorplan.
FLOW_HOOKS  = floorplan pins pdn tapcell scan_swap scan_stitch spares cts_pre cts_post clock_source parasitics
FLOW_INPUTS = flow/config.mk $(FLOW_HOOKS:%=flow/%.tcl) tools/flow.mk $(wildcard tools/hooks/*.tcl) \
              constraints/flow.sdc constraints/func.sdc

.PHONY: flow-inputs

flow-inputs:
	@mkdir -p $(FLOW_RESULTS)
	@sha256sum $(FLOW_INPUTS) > $(FLOW_BUILD)/flow_inputs.new
	@if cmp -s $(FLOW_BUILD)/flow_inputs.new $(FLOW_BUILD)/flow_inputs.sha; then \
	  rm -f $(FLOW_BUILD)/flow_inputs.new; \
	else \
	  echo "flow: layout inputs changed, the layout starts again from the floorplan"; \
	  rm -rf $(FLOW_RESULTS)/2_* $(FLOW_RESULTS)/3_* $(FLOW_RESULTS)/4_* $(FLOW_RESULTS)/5_* $(FLOW_RESULTS)/6_*; \
	  mv $(FLOW_BUILD)/flow_inputs.new $(FLOW_BUILD)/flow_inputs.sha; \
	fi

floorplan: $(FLOW_RESULTS)/1_synth.odb flow-inputs
	$(LAYOUT_STAGE) floorplan
	$(MAKE) --no-print-directory -f flow/flow.mk -f tools/flow.mk $(FLOW_BUILD)/floorplan.def

place: floorplan
	$(LAYOUT_STAGE) place
	$(MAKE) --no-print-directory -f flow/flow.mk -f tools/flow.mk $(FLOW_BUILD)/place.def
	$(call layout_report,3_place,$(FLOW_BUILD)/place_report.log)
	grep '^report:' $(FLOW_BUILD)/place_report.log

cts: place
	$(LAYOUT_STAGE) cts
	$(call layout_report,4_cts,$(FLOW_BUILD)/cts_report.log)
	grep '^report:' $(FLOW_BUILD)/cts_report.log

route: cts
	$(LAYOUT_STAGE) route
	grep -h 'Number of violations' $(FLOW_LOGS)/5_2_route.log | tail -1

final: route
	$(LAYOUT_STAGE) finish
	$(MAKE) --no-print-directory -f flow/flow.mk -f tools/flow.mk $(FLOW_BUILD)/final.def
	$(call layout_report,6_final,$(FLOW_BUILD)/final_report.log)
	grep '^report:' $(FLOW_BUILD)/final_report.log

# DEF copies for the checks and sign-off, which read no database of the router
$(FLOW_BUILD)/floorplan.def: $(FLOW_RESULTS)/2_floorplan.odb
	DEF_INPUT=$< DEF_OUTPUT=$@ $(call layout_script,flow/write_def.tcl,$(FLOW_BUILD)/floorplan_def.log)

$(FLOW_BUILD)/place.def: $(FLOW_RESULTS)/3_place.odb
	DEF_INPUT=$< DEF_OUTPUT=$@ $(call layout_script,flow/write_def.tcl,$(FLOW_BUILD)/place_def.log)

$(FLOW_BUILD)/final.def: $(FLOW_RESULTS)/6_final.odb
	DEF_INPUT=$< DEF_OUTPUT=$@ $(call layout_script,flow/write_def.tcl,$(FLOW_BUILD)/final_def.log)

# ----------------------------------------------------------------------------
# Static drop at the bumps
# ----------------------------------------------------------------------------

# The stock final report feeds the grid by its own bump model; this run
# feeds it at the sign-off configuration's bump points instead.
IR_STAGE ?= 6_final
IR_OUT    = $(FLOW_BUILD)/ir_$(IR_STAGE)

ir-drop:
	IR_STAGE=$(IR_STAGE) IR_OUT=$(CURDIR)/$(IR_OUT) IR_PDN=$(IR_PDN) IR_ACTIVITY=$(IR_ACTIVITY) \
	  $(LAYOUT_STAGE) run RUN_SCRIPT=$(CURDIR)/flow/ir_drop.tcl > $(IR_OUT).log 2>&1
	grep -E '^ir:|^Net|Total power|Worstcase IR|Percentage' $(IR_OUT).log

# ----------------------------------------------------------------------------
# Early sign-off, picture and floorplan check
# ----------------------------------------------------------------------------

early: $(FLOW_BUILD)/place.def
	signoff run signoff/pqi_engine.toml --early $< --out $(FLOW_BUILD)/early -j 4

PICTURE_DEF ?= $(FLOW_BUILD)/place.def

picture: $(PICTURE_DEF)
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) PICTURE_DEF=$(PICTURE_DEF) \
	  PICTURE_PNG=$(FLOW_BUILD)/layout.png klayout -zz -r scripts/layout_picture.py

CHECK_DEF ?= $(FLOW_BUILD)/place.def

check-floorplan: $(CHECK_DEF)
	FLOW_HOME=$(FLOW_HOME) CHECK_DEF=$(CHECK_DEF) openroad -no_init -exit scripts/check_floorplan.tcl

# The check must fail on a DEF with one AXI pin moved to the west edge
check-floorplan-negative: $(CHECK_DEF)
	python3 scripts/move_pin.py $(CHECK_DEF) axi_awvalid left $(FLOW_BUILD)/moved_pin.def
	if FLOW_HOME=$(FLOW_HOME) CHECK_DEF=$(FLOW_BUILD)/moved_pin.def openroad -no_init -exit scripts/check_floorplan.tcl \
	     > $(FLOW_BUILD)/check_negative.log 2>&1; then \
	  echo "check-floorplan-negative: the check passed a moved pin"; exit 1; \
	else \
	  grep -m 3 FAIL $(FLOW_BUILD)/check_negative.log; echo "check-floorplan-negative: failed as it must"; \
	fi
