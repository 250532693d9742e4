#!/bin/bash
# ============================================================================
# handoff.sh : hand-off views of the final layout, checked
# ============================================================================

set -euo pipefail

if [ $# -ne 2 ] || [ ! -f scripts/handoff.mk ]; then
  echo "usage, from the project's root: bash scripts/handoff.sh RESULTS_FOLDER HANDOFF_FOLDER"
  exit 2
fi
results=$1
handoff=$2

for input in 6_final.odb 6_final.gds; do
  test -s "$results/$input" || { echo "handoff: no $results/$input"; exit 1; }
done

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

views_make=(make --no-print-directory -f flow/flow.mk -f tools/flow.mk -f scripts/handoff.mk
            HANDOFF_RESULTS="$results" HANDOFF="$handoff")

start=$(date +%s)
"${views_make[@]}" handoff-views
views=$("${views_make[@]}" -s -E 'handoff-list: ; @echo $(HANDOFF_VIEWS)' handoff-list)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

status=0
fail() { echo "handoff: FAIL $*"; status=1; }

for view in $views; do
  test -s "$handoff/$view" || fail "$view is missing or empty"
  grep -q "^$view " "$handoff/MANIFEST.txt" || fail "$view is not in the manifest"
done

def_pins=$(awk '$1 == "PINS" { print $2; exit }' "$handoff/pqi_engine.def")
lef_pins=$(grep -c '^  PIN ' "$handoff/pqi_engine.lef" || true)
test "$lef_pins" = "$def_pins" || fail "the LEF has $lef_pins pins, the DEF $def_pins"

for liberty in "$handoff"/pqi_engine_*.lib; do
  corner=$(basename "$liberty" .lib)
  corner=${corner#pqi_engine_}
  arcs=$(grep -c '^ *timing *( *)' "$liberty" || true)
  grep -q '^ *cell *( *"\?pqi_engine"\? *)' "$liberty" || fail "$corner: no cell pqi_engine in $liberty"
  test "$arcs" -gt 0 || fail "$corner: no timing arcs in $liberty"
  echo "handoff: $corner view, $arcs arcs"
done

spares=$(( $(wc -l < "$handoff/spare_cells.csv") - 1 ))
test "$spares" -gt 0 || fail "no spare cells in the map"

echo "handoff: $lef_pins pins, $spares spare and tie cells, $(( $(date +%s) - start )) s in all"
if [ $status -ne 0 ]; then
  echo "handoff: views of $results are incomplete"
  exit 1
fi
echo "handoff: views of $results are in $handoff"
