#!/usr/bin/env bash
# Runs each CI step, keeps going after a failure, and ends with the pass and fail count.
set -u

results=build/ci
rm -rf "$results"
mkdir -p "$results"
exec 3>&1

# A lane runs in a subshell, so each step adds its result to the lane's file.
step() {
    local name=$1
    shift
    echo "=== $name"
    local start=$SECONDS result
    if "$@"; then result=PASS; else result=FAIL; fi
    echo "$name $result" >> "$results/$lane.results"
    echo "=== $name: $result ($((SECONDS - start)) s)"
    echo "$(date +%T) $lane: $name: $result ($((SECONDS - start)) s)" >&3
}

# The function sign-offs compile a simulation model with a precompiled header, which was found
# invalid once while another compile ran beside it, so no two of them run at once.
compile_lock=$results/compile.lock

# BASE LANE
# Release 1.0, the checks that read only committed files, and release 1.6, whose copy of the
# sources no step of the other lane touches.
base() {
    step signoff-function flock "$compile_lock" make ci-signoff
    step flow-to-placement make place
    step equivalence make equivalence
    step signoff-early make early
    step floorplan-targets make checks
    step grade-constraints make grade-sdc-check
    step lp-constraints make lp-sdc-check
    step eco3-fault-patch make eco3-fault-check
    step flow-to-placement-eco3 make eco3-place
    step equivalence-eco3 make eco3-equivalence
    step signoff-early-eco3 make eco3-early
    step floorplan-eco3 make eco3-floorplan-check
    step spare-check-eco3 make eco3-spare-check
    step capacity-eco3 make eco3-capacity
    step wrap-eco3 make eco3-wrap-test
    step signoff-function-eco3 flock "$compile_lock" make ci-signoff-eco3
}

# DERIVED LANE
# Every build from the ECO copy. Each of these makes checks the copy's stamp, which is rewritten
# through one fixed temporary file, so they stay in one lane. The 1.4 steps place the netlist that
# the 1.3 steps synthesized and proved.
derived() {
    step flow-to-placement-1250 make grade-place
    step equivalence-1250 make grade-equivalence
    step signoff-early-1250 make early-1250
    step floorplan-1250 python3 scripts/check_floorplan.py --def build/g1250/pnr/3_place.def
    step flow-to-placement-lp make lp-place
    step equivalence-lp make lp-equivalence
    step signoff-early-lp make lp-early
    step floorplan-lp make lp-floorplan-check
    step gate-test-enable-lp make lp-gate-check
    step flow-to-placement-spare make spare-place
    step signoff-early-spare make spare-early
    step floorplan-spare make spare-floorplan-check
    step spare-check make spare-check
    step signoff-function-eco1 flock "$compile_lock" make ci-signoff-eco1
    step signoff-function-1250 flock "$compile_lock" make ci-signoff-1250
}

lanes="base derived"
for lane in $lanes; do
    ( "$lane" > "$results/$lane.log" 2>&1; touch "$results/$lane.done" ) &
done
wait

passed=0
failed=0
failures=()
for lane in $lanes; do
    cat "$results/$lane.log"
    if [ ! -f "$results/$lane.done" ]; then
        failed=$((failed + 1))
        failures+=("$lane lane did not finish")
    fi
    while read -r name result; do
        if [ "$result" = PASS ]; then
            passed=$((passed + 1))
        else
            failed=$((failed + 1))
            failures+=("$name")
        fi
    done < <(cat "$results/$lane.results" 2>/dev/null)
done

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
