#!/usr/bin/env bash
# ============================================================================
# ci.sh : integration steps with a pass and fail count
# ============================================================================

set -uo pipefail

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s)"
  fi
  tail -n 4 "build/ci/$name.log"
}

mkdir -p build/ci

# Tools
step tools bash -c 'for tool in signoff verilator openroad klayout sby yices-smt2 yosys git; do command -v $tool || exit 1; done'

# Testbench, lock and design
step bench make bench
step mutants make mutants
step room_proof make prove-room
step room_proof_negative make prove-room-negative
step spill_proof make prove-spill
step spill_proof_negative make prove-spill-negative
step retime make retime-check
step retime_negative make retime-check-negative
step keyqueue make keyqueue

# Flow at full size
step synth make synth
step place make place
step floorplan-check make check-floorplan
step floorplan-check-negative make check-floorplan-negative
step early make early
step route make final
step flow-gate make flow-gate
step flow-gate-negative make flow-gate-negative

# Netlist against the RTL, synthesized and routed
step equiv_synth make equiv EQUIV_NETLIST=build/flow/synth/pqi_engine.v EQUIV_BUILD=build/checks/equiv-synth EQUIV_BUDGET=1200
step equiv_routed make equiv EQUIV_NETLIST=build/flow/orfs/results/asap7/pqi_engine/base/6_final.v EQUIV_BUILD=build/checks/equiv-routed EQUIV_BUDGET=1200

# Revision B on revision A's routed layout
step revb_bench make revb-bench
step revb make revb
step revb_check make revb-check

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
