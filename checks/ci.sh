#!/usr/bin/env bash
# ============================================================================
# ci.sh : continuous integration steps and their tally
# ============================================================================
set -u

cd "$(dirname "$0")/.."
BUILD=${BUILD:-build}
THREADS=${THREADS:-4}
mkdir -p "$BUILD/ci"

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local log="$BUILD/ci/$name.log"
    local start=$SECONDS
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name  ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL  $name  ($((SECONDS - start)) s), last lines of $log:"
        tail -25 "$log" | sed 's/^/      /'
    fi
}

# Reference model and vectors
step model python3 -m pytest -q -p no:cacheprovider model

# No unfilled field in the README, the documents and the run records
step documents python3 checks/doc_fields.py
step spare_checks python3 -m pytest -q -p no:cacheprovider tests/checks

# Function checks of both levels
step function_demod_ant signoff run signoff/demod_ant.toml --only lock,design,bench,coverage,mutants \
    --out "$BUILD/ci/function_demod_ant"
step function_demod_top signoff run signoff/demod_top.toml --only lock,design,bench,coverage,mutants \
    --out "$BUILD/ci/function_demod_top"

# Each clock gate of the top against an ungated copy, over every bench run
step gate_enables make check-gate_enables THREADS="$THREADS"

# Partition flow through placement, floorplan check and equivalence
step flow_demod_ant make ci-flow THREADS="$THREADS"

# Constraints of every level before routing
step early_demod_ant signoff run signoff/demod_ant.toml --early "$BUILD/demod_ant/place/placed.def" \
    --out "$BUILD/ci/early_demod_ant"
step synth_demod_top make synth-demod_top THREADS="$THREADS"
step early_demod_top signoff run signoff/demod_top.toml --early "$BUILD/demod_top/synth/synth.v" \
    --out "$BUILD/ci/early_demod_top"

if [ "$failed" -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
