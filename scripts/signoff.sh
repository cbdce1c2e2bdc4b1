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

# one whole run of the sign-off command on a configuration, with the built files that it reads
# a run that ended with the same committed tree and the same built files is not repeated, so that a make signoff
# stopped part way goes on from the revision where it stopped; runs/signoff.csv is left out, since --record writes it
signoff_run() {
    local config=$1
    local log=$2
    shift 2
    local tree_changes key
    tree_changes=$(git status --porcelain --untracked-files=no -- . ':!runs/signoff.csv')
    key=$( { git rev-parse 'HEAD^{tree}'; echo "$tree_changes"; echo "record=${SIGNOFF_RECORD:-} release=${SIGNOFF_RELEASE:-}"
        sha256sum "$@"; } | sha256sum | cut -d' ' -f1)
    if [ -z "$tree_changes" ] && [ -f "$log.key" ] && [ "$(cat "$log.key")" = "$key" ]; then
        echo "the run in $log ended on the same tree and built files, and stands"
    else
        rm -f "$log.key"
        signoff run "$config" -j "${SIGNOFF_CORES:-4}" ${SIGNOFF_RECORD:+--record} ${SIGNOFF_RELEASE:+--release} > "$log" 2>&1
        grep -q '^SIGNOFF ' "$log" && echo "$key" > "$log.key"
    fi
    tail -n 60 "$log"
    grep -q '^SIGNOFF PASS' "$log"
}

# the sign-off command of one revision runs in the background while the steps that read none of its results go on,
# and the next revision's run starts only once it has ended, so that one whole sign-off runs at a time;
# its single-core timing audit is the longest part of it, so the other steps are done beside the base's run and the
# ECOs' runs have the machine to themselves
pending_name=
pending_pid=
pending_out=

signoff_wait() {
    local rc=0
    wait "$pending_pid" || rc=$?
    cat "$pending_out"
    return $rc
}

signoff_finish() {
    [ -n "$pending_name" ] || return 0
    step "$pending_name" signoff_wait
    pending_name=
}

signoff_start() {
    local name=$1
    shift
    signoff_finish
    pending_name=$name
    pending_out=build/logs/$name.out
    echo "== $name: started"
    "$@" > "$pending_out" 2>&1 &
    pending_pid=$!
}

mkdir -p build/logs
step gds make gds
step views make views
step routed-flow python3 scripts/flow_gate.py build/kahala_sched/detail_route.rpt build/kahala_sched/final.rpt --checks final \
    --log build/kahala_sched/logs/final.log
step floorplan make check-floorplan
step floorplan-bad-case make check-floorplan-bad
step equivalence-routed make equiv-final
# only a verdict of SIGNOFF PASS signs the block off; SIGNOFF_RECORD=1 writes the run's figures to runs/signoff.csv,
# and SIGNOFF_RELEASE=1 makes each run a release run
signoff_start signoff signoff_run signoff/kahala_sched.toml build/logs/signoff.log build/kahala_sched/synth/kahala_sched.v \
    build/kahala_sched/final/kahala_sched.def build/kahala_sched/final/kahala_sched.gds
for target in latency-bound latency-bound-bad scan-shift-routed scan-shift-bad four-state-routed four-state-bad power-ratio power-ratio-bad \
    vt-mix vt-mix-bad hold-cells crossbar-detour routed-pictures; do
    step "$target" make "$target"
done

# the two functional ECOs, each on its own copy of the base layout, and the hand-off views of all three revisions
for eco in eco1 eco2; do
    step "$eco" make "$eco"
    step "equivalence-$eco" make "equiv-$eco"
    step "scan-shift-$eco" make "scan-shift-$eco"
    step "power-ratio-$eco" make "power-ratio-$eco"
done
step handoff make handoff
for eco in eco1 eco2; do
    signoff_start "signoff-$eco" signoff_run "signoff/kahala_sched_$eco.toml" "build/logs/signoff_$eco.log" \
        "build/$eco/synth/kahala_sched.v" "build/$eco/final/kahala_sched.def" "build/$eco/final/kahala_sched.gds" \
        build/kahala_sched/final/kahala_sched.def
done
signoff_finish

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
