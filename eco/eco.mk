# ============================================================================
# eco.mk : revision B, a metal-only respin of revision A
# ============================================================================

REVB_BUILD       = build/revb
REVB_RTL         = $(REVB_BUILD)/rtl
REVB_FILES       = $(REVB_RTL)/files.f
REVB_PATCH       = eco/revb.patch
REVA_FILES       = rtl/files.f
REVB_TB          = $(REVB_BUILD)/tb
REVB_TB_PATCH    = eco/revb_tb.patch
REVB_CONFIG      = signoff/pqi_engine-revb.toml
REVB_SYNTH       = $(REVB_BUILD)/synth/pqi_engine.v
REVB_WORK        = $(REVB_BUILD)/orfs
REVB_RESULTS     = $(REVB_WORK)/results/asap7/pqi_engine/revb

# Revision A's layout folder, the start of the respin, with its database,
# SDC, GDS and final DEF
REVA_LAYOUT     ?= $(FLOW_BUILD)
REVA_RESULTS    ?= $(REVA_LAYOUT)/orfs/results/asap7/pqi_engine/base
REVA_ODB        ?= $(REVA_RESULTS)/6_final.odb
REVA_SDC        ?= $(REVA_RESULTS)/6_final.sdc
REVA_GDS        ?= $(REVA_RESULTS)/6_final.gds

# Both changes by default. One alone serves only to try the script.
REVB_CHANGES    ?= abort reserve

# The router repeats its result exactly only at one thread count, and
# revision B was routed at 4
REVB_CORES      ?= 4

REVB_SIGNOFF     = signoff run $(REVB_CONFIG) -D layout=$(REVB_BUILD) -D reva=$(REVA_LAYOUT)
LAYER_PROPERTIES = $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp
PYTHON_EXE      ?= python3

include tools/eco.mk

.PHONY: revb revb-rtl revb-lint revb-bench revb-synth revb-gds revb-gds-negative revb-equiv revb-check revb-signoff \
        revb-handoff

# ----------------------------------------------------------------------------
# Patched RTL and testbench
# ----------------------------------------------------------------------------

# The patches are applied to copies, so that revision A's RTL, testbench and
# make's rebuild of its database stay as they are. The design file of the
# copy names the copied sources and is otherwise revision A's. The testbench
# patch sets the revision flag of the testbench package and checks revision
# B's status and reserve rules. A patch that does not apply stops the step.
revb-rtl: $(REVB_FILES)

$(REVB_FILES): $(REVB_PATCH) $(REVB_TB_PATCH) $(REVA_FILES) $(shell cat $(REVA_FILES) 2>/dev/null) \
               $(wildcard rtl/models/*.sv) $(wildcard tb/*) design.json eco/eco.mk
	rm -rf $(REVB_RTL) $(REVB_TB)
	mkdir -p $(REVB_BUILD)
	cp -r rtl $(REVB_RTL)
	cp -r tb $(REVB_TB)
	patch -p1 -d $(REVB_BUILD) --batch --forward --no-backup-if-mismatch -r - < $(REVB_PATCH)
	patch -p1 -d $(REVB_BUILD) --batch --forward --no-backup-if-mismatch -r - < $(REVB_TB_PATCH)
	sed -i 's|^tb/|$(REVB_TB)/|' $(REVB_TB)/bench.f
	sed -e 's|"rtl/|"$(REVB_RTL)/|' -e 's|"tb/|"$(REVB_TB)/|' design.json > $(REVB_BUILD)/design.json
	sed 's|^rtl/|$(REVB_RTL)/|' $(REVA_FILES) > $@

revb-lint: $(REVB_FILES)
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM -f $(REVB_FILES) $(REVB_RTL)/models/*.sv --top-module pqi_engine

# The testbench on the patched RTL, as the sign-off command runs it
revb-bench: $(REVB_FILES)
	$(REVB_SIGNOFF) --only lock,design,bench --out build/signoff/revb-bench

# Synthesis of the patched RTL: sign-off proves the respun netlist equal to it
revb-synth: $(REVB_SYNTH)

$(REVB_SYNTH): $(REVB_FILES) constraints/flow.sdc constraints/func.sdc
	mkdir -p $(dir $@)
	$(call synthesize,$@,$(REVB_FILES),constraints/flow.sdc,$(REVB_BUILD)/synth/synth.log)
	grep -E 'FLOW-040|cells' $(REVB_BUILD)/synth/synth.log | head -3

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# Spare cells are connected and existing cells repinned on revision A's
# routed database. No cell is added, moved or resized.
revb: $(REVB_BUILD)/final.def
	grep -h '^eco:' $(REVB_BUILD)/eco.log
	$(call revb_report,$(REVB_BUILD)/final_report.log)
	grep '^report:' $(REVB_BUILD)/final_report.log

$(REVB_RESULTS)/6_1_fill.odb: $(REVA_ODB) $(REVA_SDC) flow/eco_revb.tcl
	mkdir -p $(REVB_BUILD)
	$(call revb_eco,$(REVB_BUILD)/eco.log) || { grep -h -E '^eco:|^Error|ERROR' $(REVB_BUILD)/eco.log; exit 1; }

$(REVB_RESULTS)/6_final.odb $(REVB_RESULTS)/6_final.v $(REVB_RESULTS)/6_final.gds &: $(REVB_RESULTS)/6_1_fill.odb
	$(call revb_finish,$(REVB_BUILD)/finish.log)
	cp $(REVB_RESULTS)/6_1_fill.sdc $(REVB_RESULTS)/6_final.sdc

$(REVB_BUILD)/final.def: $(REVB_RESULTS)/6_final.odb
	DEF_INPUT=$< DEF_OUTPUT=$@ $(call layout_script,flow/write_def.tcl,$(REVB_BUILD)/final_def.log)

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# Revision B's GDS may differ from revision A's only in metal and via layers
revb-gds: $(REVB_RESULTS)/6_final.gds
	$(PYTHON_EXE) scripts/gds_layer_diff.py $(REVA_GDS) $< $(LAYER_PROPERTIES)

# The comparison must fail on a copy of revision A's GDS with one flop moved
# by a site
revb-gds-negative: $(REVA_GDS)
	mkdir -p $(REVB_BUILD)
	$(PYTHON_EXE) eco/gds_move_cell.py $(REVA_GDS) SDFH $(REVB_BUILD)/moved_cell.gds
	if $(PYTHON_EXE) scripts/gds_layer_diff.py $(REVA_GDS) $(REVB_BUILD)/moved_cell.gds $(LAYER_PROPERTIES) \
	     > $(REVB_BUILD)/moved_cell.log 2>&1; then \
	  echo "revb-gds-negative: a moved cell passed"; exit 1; \
	fi
	grep -m 3 FAIL $(REVB_BUILD)/moved_cell.log
	@echo "revb-gds-negative: failed as it must"

# ----------------------------------------------------------------------------
# Checks and sign-off
# ----------------------------------------------------------------------------

# Layers, the frozen placement and clock tree, and the netlist against the
# patched RTL
revb-check: $(REVB_FILES) revb-gds revb-gds-negative revb-equiv
	$(REVB_SIGNOFF) --only lock,frozen --out build/signoff/revb-frozen

revb-signoff: revb revb-synth revb-gds
	$(REVB_SIGNOFF) --out build/signoff/pqi_engine-revb

# GDS, LEF, Liberty, netlist, SPEF, SDC and spare-cell map of revision B
REVB_HANDOFF = build/handoff/revb

revb-handoff: revb
	mkdir -p $(REVB_HANDOFF)
	bash scripts/handoff.sh $(REVB_RESULTS) $(REVB_HANDOFF)
