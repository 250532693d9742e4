# ============================================================================
# sim.mk : simulator runs of the netlist checks
# ============================================================================

FLOW_HOME     ?= /opt/orfs/flow
FLOW_RESULTS  ?= build/flow/orfs/results/asap7/pqi_engine/base
SYNTH_NETLIST ?= build/flow/synth/pqi_engine.v
CHECKS_BUILD  ?= build/checks

SIM_THREADS   ?= 4
SIMULATE       = poppy sim --threads $(SIM_THREADS) -nospecify

CELL_MODELS    = $(CHECKS_BUILD)/cells/asap7_cells.v
MACRO_MODELS   = $(sort $(wildcard rtl/models/*.sv))
FINAL_NETLIST  = $(FLOW_RESULTS)/6_final.v

.PHONY: scan-shift scan-shift-negative xcheck xcheck-negative

# $(call simulate,netlist,testbench,top,log,plusargs)
simulate = $(SIMULATE) $(CELL_MODELS) $(MACRO_MODELS) $(1) $(2) --top $(3) $(5) > $(4) 2>&1

# ----------------------------------------------------------------------------
# Cell models and netlists
# ----------------------------------------------------------------------------

$(CELL_MODELS): scripts/cell_models.py
	mkdir -p $(dir $@)
	python3 scripts/cell_models.py $(FLOW_HOME)/platforms/asap7/verilog/stdcell $@

# Netlist of a saved layout database, for stages that write none
$(CHECKS_BUILD)/netlist/%.v: $(FLOW_RESULTS)/%.odb scripts/write_netlist.tcl
	mkdir -p $(dir $@)
	NETLIST_DB=$< NETLIST_OUTPUT=$@ /usr/local/bin/laypnr -exit scripts/write_netlist.tcl > $(@:.v=.log) 2>&1

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

# The final netlist once the flow has written it, else the placed one
SCAN_NETLIST   ?= $(if $(wildcard $(FINAL_NETLIST)),$(FINAL_NETLIST),$(CHECKS_BUILD)/netlist/3_place.v)
SCAN_BUILD      = $(CHECKS_BUILD)/scan
SCAN_MAX_LENGTH ?= 4096

# Scan flops of the netlist, spares aside
scan_flops = $$(awk '$$1 ~ /^SDFH/ && $$2 !~ /^\\?spare_/ { count++ } END { print count + 0 }' $(1))

scan-shift: $(SCAN_NETLIST) $(CELL_MODELS) tests/scan/scan_shift_tb.sv
	mkdir -p $(SCAN_BUILD)
	start=$$(date +%s); \
	$(call simulate,$(SCAN_NETLIST),tests/scan/scan_shift_tb.sv,scan_shift_tb,$(SCAN_BUILD)/scan_shift.log,+max_length=$(SCAN_MAX_LENGTH) +flops=$(call scan_flops,$(SCAN_NETLIST))); \
	status=$$?; \
	grep -E '^(chain|scan flops|FAIL)' $(SCAN_BUILD)/scan_shift.log; \
	echo "scan-shift: $(SCAN_NETLIST), $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0 && grep -q 'SCAN SHIFT PASS' $(SCAN_BUILD)/scan_shift.log

# The shift must fail on a copy with one scan input tied low, and on one
# with the test enable of one clock gate tied low
scan-shift-negative: $(SCAN_NETLIST) $(CELL_MODELS) tests/scan/scan_shift_tb.sv
	mkdir -p $(SCAN_BUILD)
	python3 scripts/netlist_fault.py scan-tie $(SCAN_NETLIST) $(SCAN_BUILD)/scan_tied.v
	if $(call simulate,$(SCAN_BUILD)/scan_tied.v,tests/scan/scan_shift_tb.sv,scan_shift_tb,$(SCAN_BUILD)/scan_tied.log,+max_length=$(SCAN_MAX_LENGTH) +flops=$(call scan_flops,$(SCAN_NETLIST))); then \
	  echo "scan-shift-negative: a broken chain passed"; exit 1; \
	fi
	grep -m 3 FAIL $(SCAN_BUILD)/scan_tied.log
	grep -q 'never reached' $(SCAN_BUILD)/scan_tied.log
	python3 scripts/netlist_fault.py gate-tie $(SCAN_NETLIST) $(SCAN_BUILD)/gate_tied.v
	if $(call simulate,$(SCAN_BUILD)/gate_tied.v,tests/scan/scan_shift_tb.sv,scan_shift_tb,$(SCAN_BUILD)/gate_tied.log,+max_length=$(SCAN_MAX_LENGTH) +flops=$(call scan_flops,$(SCAN_NETLIST))); then \
	  echo "scan-shift-negative: a chain behind a closed clock gate passed"; exit 1; \
	fi
	grep -m 3 FAIL $(SCAN_BUILD)/gate_tied.log
	@echo "scan-shift-negative: failed as it must"

# ----------------------------------------------------------------------------
# Four-state reset check
# ----------------------------------------------------------------------------

XCHECK_NETLISTS ?= $(SYNTH_NETLIST) $(wildcard $(FINAL_NETLIST))
XCHECK_BUILD     = $(CHECKS_BUILD)/xcheck
XCHECK_CYCLES   ?= 500

xcheck: $(XCHECK_NETLISTS) $(CELL_MODELS) tests/xcheck/reset_xcheck_tb.sv
	mkdir -p $(XCHECK_BUILD)
	status=0; \
	for netlist in $(XCHECK_NETLISTS); do \
	  log=$(XCHECK_BUILD)/$$(basename $$netlist .v).log; \
	  start=$$(date +%s); \
	  if $(call simulate,$$netlist,tests/xcheck/reset_xcheck_tb.sv,reset_xcheck_tb,$$log,+cycles=$(XCHECK_CYCLES)) \
	     && grep -q 'XCHECK PASS' $$log; then \
	    echo "xcheck: $$netlist passes, $$(( $$(date +%s) - start )) s"; \
	  else \
	    grep -m 30 FAIL $$log; echo "xcheck: $$netlist fails, see $$log"; status=1; \
	  fi; \
	done; \
	exit $$status

# The check must fail when the register behind axi_awvalid has no reset
xcheck-negative: $(SYNTH_NETLIST) $(CELL_MODELS) tests/xcheck/reset_xcheck_tb.sv
	mkdir -p $(XCHECK_BUILD)
	python3 scripts/netlist_fault.py unreset axi_awvalid $(SYNTH_NETLIST) $(XCHECK_BUILD)/unreset.v
	if $(call simulate,$(XCHECK_BUILD)/unreset.v,tests/xcheck/reset_xcheck_tb.sv,reset_xcheck_tb,$(XCHECK_BUILD)/unreset.log,+cycles=$(XCHECK_CYCLES)); then \
	  echo "xcheck-negative: an unreset valid passed"; exit 1; \
	fi
	grep -m 3 FAIL $(XCHECK_BUILD)/unreset.log
	grep -q 'FAIL axi_awvalid' $(XCHECK_BUILD)/unreset.log
	@echo "xcheck-negative: failed as it must"
