#!/usr/bin/env bash
# the whole sign-off from a clean build: layout to GDS, the sign-off command, and the project's own checks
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

mkdir -p build/logs
step gds make gds
step views make views
step routed-flow python3 scripts/flow_gate.py build/kahala_sched/detail_route.rpt build/kahala_sched/final.rpt --checks final \
    --log build/kahala_sched/logs/final.log
step floorplan make check-floorplan
step floorplan-bad-case make check-floorplan-bad
step equivalence-routed make equiv-final
# only a verdict of SIGNOFF PASS signs the block off; SIGNOFF_RECORD=1 writes the run's figures to runs/signoff.csv
step signoff bash -c 'signoff run signoff/kahala_sched.toml -j "${SIGNOFF_CORES:-4}" ${SIGNOFF_RECORD:+--record} > build/logs/signoff.log 2>&1; status=$?
    tail -n 60 build/logs/signoff.log; [ "$status" -eq 0 ] && grep -q "^SIGNOFF PASS" build/logs/signoff.log'
for target in latency-bound latency-bound-bad scan-shift-routed scan-shift-bad four-state-routed four-state-bad power-ratio power-ratio-bad \
    vt-mix vt-mix-bad hold-cells crossbar-detour routed-pictures; do
    step "$target" make "$target"
done

# the two functional ECOs, each on its own copy of the base layout, and the hand-off views of all three revisions
for eco in eco1 eco2; do
    step "$eco" make "$eco"
    step "equivalence-$eco" make "equiv-$eco"
    step "scan-shift-$eco" make "scan-shift-$eco"
    step "signoff-$eco" bash -c 'signoff run signoff/kahala_sched_'"$eco"'.toml -j "${SIGNOFF_CORES:-4}" \
        ${SIGNOFF_RECORD:+--record} > build/logs/signoff_'"$eco"'.log 2>&1; status=$?
        tail -n 60 build/logs/signoff_'"$eco"'.log; [ "$status" -eq 0 ] && grep -q "^SIGNOFF PASS" build/logs/signoff_'"$eco"'.log'
done
step handoff make handoff

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
