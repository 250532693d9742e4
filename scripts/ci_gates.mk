# ============================================================================
# ci_gates.mk : slack and router gates on the final layout
# ============================================================================

.PHONY: final-report flow-gate flow-gate-negative

FINAL_REPORT = $(FLOW_BUILD)/report_final.log

final-report: $(FLOW_RESULTS)/6_final.odb
	$(LAYOUT_STAGE) run RUN_SCRIPT=$(CURDIR)/flow/report_stage.tcl \
	  REPORT_STAGE=$(CURDIR)/$(FLOW_RESULTS)/6_final RUN_LOG_NAME_STEM=report_final > $(FINAL_REPORT) 2>&1
	grep '^report:' $(FINAL_REPORT)

flow-gate: final-report
	python3 scripts/flow_gate.py $(FINAL_REPORT) $(FLOW_REPORTS)/5_route_drc.rpt signoff/pending

# The gate must fail on a report with negative setup slack
flow-gate-negative: final-report
	sed 's/^report: setup wns [-0-9.]*/report: setup wns -12.0/' $(FINAL_REPORT) > $(FLOW_BUILD)/report_bad.log
	if python3 scripts/flow_gate.py $(FLOW_BUILD)/report_bad.log $(FLOW_REPORTS)/5_route_drc.rpt /dev/null; then \
	  echo "flow-gate-negative: the gate passed negative slack"; exit 1; \
	else \
	  echo "flow-gate-negative: failed as it must"; \
	fi
