# ============================================================================
# equiv.mk : equivalence of the flow's last netlist with the RTL
# ============================================================================

FLOW_RESULTS      ?= build/flow/orfs/results/asap7/pqi_engine/base
SYNTH_NETLIST     ?= build/flow/synth/pqi_engine.v
SYNTH_CONSTRAINTS ?= constraints/flow.sdc
RTL_FILE_LIST     ?= rtl/files.f
CHECKS_BUILD      ?= build/checks

# The routed netlist once the flow has written it, else the synthesized one
EQUIV_NETLIST   ?= $(if $(wildcard $(FLOW_RESULTS)/6_final.v),$(FLOW_RESULTS)/6_final.v,$(SYNTH_NETLIST))
EQUIV_BUILD      = $(CHECKS_BUILD)/equiv
EQUIV_LIBRARIES ?= $(SYNTH_LIBRARIES)
EQUIV_BUDGET    ?= 5400
EQUIV_THREADS   ?= 4

# Both resets held for the minimum length of the interface specification
# (section 8, Resets); an empty map leaves every start state open
EQUIV_RESET        ?= {rst_n: 0, pcie_rst_n: 0}
EQUIV_RESET_CYCLES ?= 16

# Macro models stay out of the reference: the macros are compared at their pins
EQUIV_SOURCES    = $(filter-out rtl/models/%,$(shell grep -v -e '^ *\#' -e '^ *//' $(RTL_FILE_LIST) 2>/dev/null))

.PHONY: equiv equiv-negative

# ----------------------------------------------------------------------------
# Reference, netlist copy, hints and job
# ----------------------------------------------------------------------------

# $(call equiv_prepare,netlist,folder)
# The checker refuses inputs in its working folder and paths through a
# symbolic link, so the inputs go one folder below and it runs in the real
# folder. The scan outputs are taken off both sides: only the netlist
# drives them, and scan_en is held low.
#
# The hints are the inner stages and the clock gates of a second run of the
# flow's synthesis script on the same inputs, which gives the flow's netlist
# byte for byte. Without them the search finds no relation between the
# registers within the budget. The checker believes nothing in them.
#
# The reference holds x only in the default arm of if-else chains that an
# outer hold multiplexer never selects, and in reads of the five-entry burst
# arrays past their end, which the wrapping pointers never reach. These are
# taken as don't care. Any other kind of x finding stops the step, because
# it would be taken as don't care too.
define equiv_prepare
	@test -n "$(EQUIV_LIBRARIES)" || { echo "equiv: no Liberty files, tools/flow.mk is not included"; exit 1; }
	@test -n "$(FLOW_DONT_USE)" || { echo "equiv: no dont-use list, flow/flow.mk is not included"; exit 1; }
	@test -n "$(EQUIV_SOURCES)" || { echo "equiv: no RTL sources in $(RTL_FILE_LIST)"; exit 1; }
	rm -rf $(2)
	mkdir -p $(2)/in
	gatesyn ref --top pqi_engine $(addprefix --lib ,$(EQUIV_LIBRARIES)) --remove-port scan_out \
	  --findings $(2)/in/findings.txt -o $(2)/in/ref.v $(EQUIV_SOURCES) > $(2)/ref.log 2>&1
	@! grep -E '^(x|z|undriven|full_case|parallel_case) ' $(2)/in/findings.txt | \
	  grep -v -x -e 'x Const in pqi_engine' -e 'x MemRead in pqi_engine' || \
	  { echo "equiv: new kind of x in the reference, see $(2)/in/findings.txt"; exit 1; }
	python3 scripts/netlist_strip_port.py $(1) $(2)/in/net.v scan_out
	sed -e 's/^set_thread_count .*/set_thread_count $(EQUIV_THREADS)/' \
	  -e 's|^synthesize\b.*|& -stages $(2)/in/stages\nwrite_hints $(2)/in/hints|' tools/synth.tcl > $(2)/synth.tcl
	@grep -q -e '-stages' $(2)/synth.tcl || { echo "equiv: no synthesize line in tools/synth.tcl"; exit 1; }
	gatesyn $(2)/synth.tcl $(2)/synth.v $(RTL_FILE_LIST) $(SYNTH_CONSTRAINTS) "$(FLOW_DONT_USE)" \
	  $(SYNTH_LIBRARIES) > $(2)/synth.log 2>&1
	@test -f $(2)/in/hints/hints.lec || { echo "equiv: synthesis wrote no hints"; exit 1; }
	@cmp -s $(2)/synth.v $(SYNTH_NETLIST) || \
	  echo "equiv: the hints come from a synthesis that differs from $(SYNTH_NETLIST)"
	@( echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: pqi_engine"; \
	  echo "verilog_design2_top: pqi_engine"; \
	  echo "liberty_files: [$(subst $(equiv_space),$(equiv_comma) ,$(patsubst %,'%',$(strip $(EQUIV_LIBRARIES))))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk, pcie_clk]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  $(if $(EQUIV_RESET),echo "reset: $(EQUIV_RESET)"; echo "reset_cycles: $(EQUIV_RESET_CYCLES)";) \
	  echo "hints: [in/hints]"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET)"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log" ) > $(2)/job.yaml
endef

equiv_empty :=
equiv_space := $(equiv_empty) $(equiv_empty)
equiv_comma := ,

# $(call equiv_run,folder): leaves the exit code in folder/exit
equiv_run = cd $$(readlink -f $(1)) && start=$$(date +%s); \
	eqcheck --config job.yaml > run.log 2>&1; echo $$? > exit; \
	echo "equiv: exit $$(cat exit) after $$(( $$(date +%s) - start )) s"; \
	grep -m 1 'Verdict' run.log | sed 's/.*Verdict/Verdict/'

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# Only exit 0 passes: 2, no answer within the budget, fails as well
equiv: $(EQUIV_NETLIST) $(RTL_FILE_LIST) $(EQUIV_SOURCES)
	$(call equiv_prepare,$(EQUIV_NETLIST),$(EQUIV_BUILD))
	$(call equiv_run,$(EQUIV_BUILD))
	test "$$(cat $(EQUIV_BUILD)/exit)" = 0

# The check must find the difference in a copy whose axi_awvalid register
# takes its own output
equiv-negative: $(EQUIV_NETLIST) $(RTL_FILE_LIST) $(EQUIV_SOURCES)
	python3 scripts/netlist_fault.py unreset axi_awvalid $(EQUIV_NETLIST) $(EQUIV_BUILD)-negative.v
	$(call equiv_prepare,$(EQUIV_BUILD)-negative.v,$(EQUIV_BUILD)-negative)
	$(call equiv_run,$(EQUIV_BUILD)-negative)
	test "$$(cat $(EQUIV_BUILD)-negative/exit)" = 1
	@echo "equiv-negative: not equivalent, as it must be"
