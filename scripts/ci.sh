#!/usr/bin/env bash
# every step runs and is counted; a step whose inputs are missing fails with it
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=""

step() {
    local name=$1
    shift
    local started=$SECONDS
    if "$@" > "build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - started)) s)"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "FAIL $name ($((SECONDS - started)) s)"
        tail -30 "build/ci/$name.log"
    fi
}

step function make function
step gate_duty make gate-duty
step reset_known make reset-known
step reset_known_bad make reset-known-bad
step stops make stops
step stops_bad make stops-bad
step mutant_cases make mutant-cases
step cases_before make cases-before
step place make place
step check_place_clocks make check-place-clocks
step check_place_clocks_bad make check-place-clocks-bad
step check_gate_enable_bad make check-gate-enable-bad
step check_gate_placement_bad make check-gate-placement-bad
step check_floorplan make check-floorplan
step check_floorplan_bad make check-floorplan-bad
step equivalence make equivalence
step equivalence_place make equivalence-place
step equivalence_bad make equivalence-bad
step early make early

[ -z "$failures" ] || echo "failed steps:$failures"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
