#!/usr/bin/env bash
# The checks that run on every landing. Each step is run even when an earlier
# one failed, and the last line counts them.
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${NUM_THREADS:-4}
mkdir -p build/ci
rm -f build/ci/*.log build/ci/*.rc
passed=0
failed=0

# Records the outcome of a step from its exit code and log.
record() {
  local name=$1 code=$2 seconds=$3
  local log=build/ci/$name.log
  if [ "$code" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS  $name ($seconds s)"
  else
    failed=$((failed + 1))
    echo "FAIL  $name ($seconds s), exit $code; last lines of $log:"
    tail -n 25 "$log" | sed 's/^/    /'
  fi
  grep -E '^(PASS|FAIL|ERROR|OPEN)  |^FAIL |^SIGNOFF |^figures|^check_floorplan:|^(VDD|VSS) ' "$log" | sed 's/^/    /' || true
}

step() {
  local name=$1
  shift
  local start=$SECONDS
  "$@" > "build/ci/$name.log" 2>&1
  record "$name" $? $((SECONDS - start))
}

# FUNCTION
# The bench, its design rules and the mutants need only the sources, so they
# run beside the flow.
function_start=$SECONDS
(
  signoff run signoff/vlt.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function -j "${FUNCTION_JOBS:-8}" \
    > build/ci/function.log 2>&1
  echo $? > build/ci/function.rc
) &
function_job=$!

# FLOW THROUGH GLOBAL PLACEMENT
step flow make gpl ir NUM_THREADS="$threads"
step early signoff run signoff/vlt.toml --early build/vlt/3_1_gpl.odb --out build/signoff/ci-early -j "$threads"
step floorplan make check-floorplan NUM_THREADS="$threads"
step floorplan-negative make test-check-floorplan NUM_THREADS="$threads"
step supplies-negative make test-check-supplies NUM_THREADS="$threads"
step ir-negative make test-ir-loads NUM_THREADS="$threads"

# SPARES, SCAN AND RESET SIMULATION
# On the placed database and its netlist, which hold the spare groups and
# the stitched chains.
step place make place build/vlt/3_place.v NUM_THREADS="$threads"
step spares make check-spares test-check-spares NUM_THREADS="$threads"
step scan make scan-sim test-scan-sim NETLIST=build/vlt/3_place.v SCAN_CHAINS=build/vlt/scan_chains.txt
step reset make reset-sim test-reset-sim NETLIST=build/vlt/3_place.v

wait "$function_job"
record function "$(cat build/ci/function.rc 2>/dev/null || echo 1)" $((SECONDS - function_start))

# FAULTS
# Each fault is planted in a copy of the project and its build folder, so it
# runs once the flow and the function job have stopped writing build/.
step faults signoff run signoff/vlt.toml --only faults --out build/signoff/ci-faults -j "$threads"

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
