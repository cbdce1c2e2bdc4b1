#!/usr/bin/env bash
# the test command: each step is counted, and the last line gives the tally
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "== $name"
    if "$@"; then
        passed=$((passed + 1))
        echo "== $name: passed"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "== $name: FAILED"
    fi
}

signoff_verdict() {
    local log=$1
    shift
    signoff run signoff/kahala_sched.toml "$@" > "$log" 2>&1
    local status=$?
    tail -n 40 "$log"
    return $status
}

# the gate must fail every item of a report and log that break them all
flow_gate_bad_case() {
    local output
    output=$(python3 scripts/flow_gate.py tests/cases/flow_gate_final/final.rpt --checks final \
        --log tests/cases/flow_gate_final/final.log --pending tests/cases/flow_gate_final/pending)
    local status=$?
    echo "$output"
    [ "$status" -ne 0 ] && [ "$(grep -c '^FAIL' <<< "$output")" -eq 9 ]
}

mkdir -p build/logs
step lock signoff lock
step function signoff_verdict build/logs/function.log --only "${SIGNOFF_ONLY:-lock,design,bench,mutants,coverage}"
step latency-bound make latency-bound
step latency-bound-bad-case make latency-bound-bad
step place make place
step flow-timing python3 scripts/flow_gate.py build/kahala_sched/placed_timing.rpt --checks setup
step flow-timing-bad-case bash -c '! python3 scripts/flow_gate.py tests/cases/flow_gate/placed_timing.rpt --pending tests/cases/flow_gate/pending'
step floorplan make check-floorplan
step floorplan-bad-case make check-floorplan-bad
step early signoff_verdict build/logs/early.log --early build/kahala_sched/placed.def
step route make final
step routed-flow python3 scripts/flow_gate.py build/kahala_sched/detail_route.rpt build/kahala_sched/final.rpt --checks final \
    --log build/kahala_sched/logs/final.log
step routed-flow-bad-case flow_gate_bad_case
step equivalence make equiv-final

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
