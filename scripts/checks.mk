# ============================================================================
# checks.mk : layout targets and clock tree figures
# ============================================================================

FLOW_HOME     ?= /opt/orfs/flow
FLOW_BUILD    ?= build/flow
FLOW_RESULTS  ?= $(FLOW_BUILD)/orfs/results/asap7/pqi_engine/base
CHECKS_BUILD  ?= build/checks

TARGETS_BUILD  = $(CHECKS_BUILD)/targets
CLOCK_BUILD    = $(CHECKS_BUILD)/clock

.PHONY: measure targets targets-negative clock-tree clock-tree-negative

measure: targets clock-tree

# $(call open_script,script,log): a script in the open timer and database
open_script = openroad -no_init -threads 4 -exit $(1) > $(2) 2>&1

# ----------------------------------------------------------------------------
# Targets that sign-off does not measure
# ----------------------------------------------------------------------------

# Utilisation is judged at the first placement, the rest on the last layout
TARGETS_PLACE_DEF ?= $(FLOW_BUILD)/place.def
TARGETS_FINAL_DEF ?= $(wildcard $(FLOW_BUILD)/final.def)

# $(call measure,def,stage,log,limits)
measure = $(4) FLOW_HOME=$(FLOW_HOME) TARGET_LAYOUT=$(1) TARGET_STAGE=$(2) \
	  $(call open_script,scripts/measure_targets.tcl,$(3))

targets: $(TARGETS_PLACE_DEF) $(TARGETS_FINAL_DEF)
	mkdir -p $(TARGETS_BUILD)
	status=0; \
	$(call measure,$(TARGETS_PLACE_DEF),place,$(TARGETS_BUILD)/place.log) || status=1; \
	sed -n '/^layout:/,$$p' $(TARGETS_BUILD)/place.log; \
	if [ -n "$(TARGETS_FINAL_DEF)" ]; then \
	  $(call measure,$(TARGETS_FINAL_DEF),final,$(TARGETS_BUILD)/final.log) || status=1; \
	  sed -n '/^layout:/,$$p' $(TARGETS_BUILD)/final.log; \
	fi; \
	exit $$status

# Limits that no layout meets: every figure must fail
targets-negative: $(TARGETS_PLACE_DEF)
	mkdir -p $(TARGETS_BUILD)
	if $(call measure,$(TARGETS_PLACE_DEF),place,$(TARGETS_BUILD)/negative.log,TARGET_SLVT_MAX=0 TARGET_UTILISATION_MIN=100 TARGET_SPARE_MIN=100 TARGET_SPARE_DISTANCE=0); then \
	  echo "targets-negative: impossible limits passed"; exit 1; \
	fi
	sed -n '/^layout:/,$$p' $(TARGETS_BUILD)/negative.log
	test "$$(grep -c 'FAIL$$' $(TARGETS_BUILD)/negative.log)" = 4
	@echo "targets-negative: every figure failed, as it must"

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

CLOCK_DEF        ?= $(CHECKS_BUILD)/layout/4_cts.def
CLOCK_FINAL_DEF  ?= $(wildcard $(FLOW_BUILD)/final.def)
CLOCK_FINAL_SPEF ?= $(FLOW_RESULTS)/6_final.spef

$(CHECKS_BUILD)/layout/%.def: $(FLOW_RESULTS)/%.odb
	mkdir -p $(dir $@)
	DEF_INPUT=$< DEF_OUTPUT=$@ $(call layout_script,flow/write_def.tcl,$(@:.def=.log))

# $(call clock_figures,corner,log,limits,def,spef)
clock_figures = $(3) FLOW_HOME=$(FLOW_HOME) CLOCK_DEF=$(or $(4),$(CLOCK_DEF)) CLOCK_SPEF=$(5) \
	  CLOCK_CORNER=$(1) $(call open_script,scripts/clock_tree.tcl,$(2))

# The port spread of the plan is judged on the routed layout with its
# extracted wires, and on the CTS layout only while no routed one exists.
# Estimated and extracted arrivals of one register were seen 30 ps apart.
clock-tree: $(or $(CLOCK_FINAL_DEF),$(CLOCK_DEF))
	mkdir -p $(CLOCK_BUILD)
	status=0; \
	for corner in slow fast; do \
	  if [ -n "$(CLOCK_FINAL_DEF)" ]; then \
	    $(call clock_figures,$$corner,$(CLOCK_BUILD)/final_$$corner.log,,$(CLOCK_FINAL_DEF),$(CLOCK_FINAL_SPEF)) || status=1; \
	    sed -n '/^layout:/,$$p' $(CLOCK_BUILD)/final_$$corner.log; \
	  else \
	    $(call clock_figures,$$corner,$(CLOCK_BUILD)/$$corner.log) || status=1; \
	    sed -n '/^layout:/,$$p' $(CLOCK_BUILD)/$$corner.log; \
	  fi; \
	done; \
	exit $$status

# A spread limit of 0 ps must fail
clock-tree-negative: $(CLOCK_DEF)
	mkdir -p $(CLOCK_BUILD)
	if $(call clock_figures,slow,$(CLOCK_BUILD)/negative.log,CLOCK_SPREAD_MAX=0); then \
	  echo "clock-tree-negative: a spread of 0 ps passed"; exit 1; \
	fi
	sed -n '/^layout:/,$$p' $(CLOCK_BUILD)/negative.log
	@echo "clock-tree-negative: failed as it must"

# ----------------------------------------------------------------------------
# Key write queues under back-to-back scans
# ----------------------------------------------------------------------------

KEYQUEUE_BUILD    = build/keyqueue
KEYQUEUE_BENCH    = $(KEYQUEUE_BUILD)/obj/pqi_tb
KEYQUEUE_BENCH_14 = $(KEYQUEUE_BUILD)/obj_banks14/pqi_tb
KEYQUEUE_LIMIT   ?= 8.0
KEYQUEUE_FILES    = $(shell cat rtl/files.f) $(sort $(wildcard rtl/models/*.sv)) $(shell cat tb/bench.f)

.PHONY: keyqueue

# $(call keyqueue_build,folder,options)
keyqueue_build = mkdir -p $(KEYQUEUE_BUILD); \
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j 4 --top-module pqi_tb $(2) \
	  --Mdir $(KEYQUEUE_BUILD)/$(1) -o pqi_tb $(KEYQUEUE_FILES) > $(KEYQUEUE_BUILD)/$(1).log 2>&1

$(KEYQUEUE_BENCH): $(KEYQUEUE_FILES)
	$(call keyqueue_build,obj,)

$(KEYQUEUE_BENCH_14): $(KEYQUEUE_FILES)
	$(call keyqueue_build,obj_banks14,+define+BENCH_BANKS=14)

# $(call keyqueue_run,bench,name,plusargs)
# Lines that start with "- " are the simulator's own
keyqueue_run = $(1) +test=keyqueue $(3) +keyqueue_limit=$(KEYQUEUE_LIMIT) +period_ns=0.833 \
	  > $(KEYQUEUE_BUILD)/$(2).log 2>&1; \
	code=$$?; \
	grep -E '^(FIGURE keyqueue_|note: keyqueue)' $(KEYQUEUE_BUILD)/$(2).log; \
	verdict=$$(grep -v '^- ' $(KEYQUEUE_BUILD)/$(2).log | tail -n 1); \
	echo "keyqueue $(2): $$verdict"; \
	if [ $$code -ne 0 ] || [ "$$verdict" != "BENCH PASS" ]; then status=1; fi

# Nearly full banks at BANKS = 6, then every free slot in bank 0 at read
# latencies of 100 and 40 cycles, and at BANKS = 14
keyqueue: $(KEYQUEUE_BENCH) $(KEYQUEUE_BENCH_14)
	status=0; \
	$(call keyqueue_run,$(KEYQUEUE_BENCH),keyqueue,); \
	$(call keyqueue_run,$(KEYQUEUE_BENCH),bank0_latency100,+keyqueue_bank0 +keyqueue_latency=100); \
	$(call keyqueue_run,$(KEYQUEUE_BENCH),bank0_latency40,+keyqueue_bank0 +keyqueue_latency=40); \
	$(call keyqueue_run,$(KEYQUEUE_BENCH_14),banks14_bank0_latency100,+keyqueue_bank0 +keyqueue_latency=100); \
	exit $$status

# ----------------------------------------------------------------------------
# Command and response rate at several read latencies
# ----------------------------------------------------------------------------

# The workload run at fixed read latencies from 2 to 100 cycles, three seeds
# each, then at read latency 100 with smaller IQ rings and with slower write
# responses. Each run measures two phases, small rings and an interrupt per
# response, and fails by itself on an interval over RATE_LIMIT cycles.
RATE_LATENCIES       ?= 2 3 10 40 100
RATE_SEEDS           ?= 1 2 3
RATE_IQ_SIZES        ?= 7
RATE_WRITE_LATENCIES ?= 200
RATE_LIMIT           ?= 8.0

# Phase lines end in "command X response Y cycles, N scans"
rate_phases = awk -v limit=$(RATE_LIMIT) -v run="$(1)" ' \
	  /^note: workload / && $$(NF-6) == "command" && $$NF == "scans" { \
	    phase = $$0; sub(/^note: workload /, "", phase); sub(/: .*/, "", phase); \
	    printf "rate: %s, %s: command %s response %s cycles\n", run, phase, $$(NF-5), $$(NF-3); \
	    if ($$(NF-5) + 0 > limit || $$(NF-3) + 0 > limit) over = 1; \
	    phases++ } \
	  END { exit over || phases != 2 }' $(2)

# $(call rate_run,name,plusargs): one workload run, its phases and verdict
rate_run = log=$(KEYQUEUE_BUILD)/rate_$(1).log; \
	$(KEYQUEUE_BENCH) +test=workload $(2) +workload_limit=$(RATE_LIMIT) +period_ns=0.833 > $$log 2>&1 || status=1; \
	$(call rate_phases,$(subst _, ,$(1)),$$log) || status=1; \
	verdict=$$(grep -v '^- ' $$log | tail -n 1); \
	echo "rate: $(subst _, ,$(1)): $$verdict"; \
	test "$$verdict" = "BENCH PASS" || status=1

.PHONY: rate

rate: $(KEYQUEUE_BENCH)
	status=0; \
	for latency in $(RATE_LATENCIES); do \
	  for seed in $(RATE_SEEDS); do \
	    $(call rate_run,latency_$${latency}_seed_$${seed},+workload_latency=$$latency +seed=$$seed); \
	  done; \
	done; \
	for size in $(RATE_IQ_SIZES); do \
	  $(call rate_run,rings_of_$${size},+workload_iq_size=$$size +seed=1); \
	done; \
	for latency in $(RATE_WRITE_LATENCIES); do \
	  $(call rate_run,write_latency_$${latency},+workload_write_latency=$$latency +seed=1); \
	done; \
	if [ $$status -ne 0 ]; then echo "rate: an interval is over $(RATE_LIMIT) cycles or a run failed"; fi; \
	exit $$status
