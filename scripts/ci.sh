#!/usr/bin/env bash
# Runs each CI step, keeps going after a failure, and ends with the pass and fail count.
set -u

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: PASS ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAIL ($((SECONDS - start)) s)"
    fi
}

step signoff-function make ci-signoff
step flow-to-placement make place
step equivalence make equivalence
step signoff-early make early
step floorplan-targets make checks
step signoff-function-eco1 make ci-signoff-eco1
step eco1-decode python3 scripts/check_eco_decode.py
step grade-constraints make grade-sdc-check
step signoff-function-1250 make ci-signoff-1250
step flow-to-placement-1250 make grade-place
step equivalence-1250 make grade-equivalence
step signoff-early-1250 make early-1250
step floorplan-1250 python3 scripts/check_floorplan.py --def build/g1250/pnr/3_place.def
step lp-constraints make lp-sdc-check
step flow-to-placement-lp make lp-place
step equivalence-lp make lp-equivalence
step signoff-early-lp make lp-early
step floorplan-lp make lp-floorplan-check
step gate-test-enable-lp make lp-gate-check

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
