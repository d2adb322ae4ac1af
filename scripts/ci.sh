#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS=${NUM_CORES:-8}
LOGS=build/ci
mkdir -p "$LOGS"
export TMPDIR=/tmp
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" > "$LOGS/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "   passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAILED in $((SECONDS - start)) s, last lines of $LOGS/$name.log:"
    tail -n 15 "$LOGS/$name.log" | sed 's/^/   | /'
  fi
}

# FUNCTION
step lock signoff lock
step function_part signoff run signoff/zsd_part.toml -j "$THREADS" --only lock,design,bench,coverage,mutants --out build/signoff/ci_part
step function_top signoff run signoff/zsd_top.toml -j "$THREADS" --only lock,design,bench,coverage,mutants --out build/signoff/ci_top

# OWN CHECKS ON THE RTL
step four_state make four-state
step four_state_faults make four-state-faults

# FLOW THROUGH PLACEMENT
step flow_part make ci-flow NUM_CORES="$THREADS"
step early_part signoff run signoff/zsd_part.toml -j "$THREADS" --early build/zsd_part/8_stitch.odb --out build/signoff/ci_part_early
step floorplan_part make check-floorplan-part NUM_CORES="$THREADS"
step floorplan_faults make check-floorplan-faults NUM_CORES="$THREADS"
# The top is synthesized here with the partitions as black boxes, since its flow
# synthesis waits for the routed partition's views.
step synth_top yosys -c scripts/synth_top_early.tcl
step early_top signoff run signoff/zsd_top.toml -j "$THREADS" --early build/ci/zsd_top_synth.v --out build/signoff/ci_top_early

echo
if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
