# ============================================================================
# Makefile : builds, checks and signs off pqi_engine
# ============================================================================

SHELL := /bin/bash

.DEFAULT_GOAL := all

CONFIG  = signoff/pqi_engine.toml
SIGNOFF = signoff run $(CONFIG)

include tools/flow.mk
include flow/flow.mk
include tools/sim.mk
include tools/equiv.mk
include model/model.mk
include scripts/checks.mk
include scripts/ci_gates.mk
include eco/eco.mk
include tests/formal/formal.mk
include tests/retime/retime.mk

.PHONY: all lint bench mutants ci signoff handoff clean

all: final

# ----------------------------------------------------------------------------
# RTL and testbench
# ----------------------------------------------------------------------------

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM -f rtl/files.f rtl/models/*.sv --top-module pqi_engine

# The testbench as the sign-off command runs it, with line and branch
# coverage of the RTL
bench:
	$(SIGNOFF) --only lock,design,bench,coverage --out build/signoff/bench

mutants:
	$(SIGNOFF) --only lock,mutants --out build/signoff/mutants

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci:
	bash scripts/ci.sh

# ----------------------------------------------------------------------------
# Sign-off and hand-off
# ----------------------------------------------------------------------------

signoff: final scan-shift xcheck equiv measure
	$(SIGNOFF) --out build/signoff/pqi_engine

HANDOFF = build/handoff

handoff: final
	mkdir -p $(HANDOFF)
	bash scripts/handoff.sh $(FLOW_RESULTS) $(HANDOFF)

clean:
	rm -rf build/*
