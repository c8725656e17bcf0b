#!/usr/bin/env bash
set -uo pipefail

results=$(mktemp -d)
trap 'rm -rf "$results"' EXIT

# The lanes below share no files and run side by side, each on its own share of THREADS, which is
# held to the machine's cores. The two bench lanes split the threads, since their Verilator builds,
# bench runs and mutant runs scale with -j and take most of the time. The flow lane's one thread
# comes on top: synthesis, the floorplan, the power grid and the early sign-off run are mostly
# single-threaded, and the lane ends within the first half of the bench lanes' time.
cores=$(nproc)
threads=${THREADS:-8}
((threads > cores)) && threads=$cores
bench_threads=$((threads / 2 > 0 ? threads / 2 : 1))
flow_threads=1
echo "ci: $threads threads on $cores cores, $bench_threads for each bench lane and $flow_threads for the flow lane"

# A step whose prerequisite failed is not run, and counts as failed. A prerequisite must be in
# the same lane, since lanes do not wait for each other.
step() {
    local lane=$1 count=$2 name=$3
    shift 3
    local need
    for need in "$@"; do
        if [[ $(cat "$results/$need" 2>/dev/null) != pass ]]; then
            echo "STEP FAIL $name: not run, $need failed"
            echo fail > "$results/$name"
            return
        fi
    done
    echo "STEP START $name"
    local start=$SECONDS
    # sed -u writes whole lines, so the lanes' lines do not run into each other
    if make --no-print-directory THREADS="$count" "$name" 2>&1 | sed -u "s/^/$lane| /"; then
        echo pass > "$results/$name"
        echo "STEP PASS $name ($((SECONDS - start)) s)"
    else
        echo fail > "$results/$name"
        echo "STEP FAIL $name ($((SECONDS - start)) s)"
    fi
}

corr_lane() {
    step corr "$bench_threads" corr-bench
    step corr "$bench_threads" corr-mutants corr-bench
}

top_lane() {
    step top "$bench_threads" top-bench
    step top "$bench_threads" top-mutants top-bench
    step top "$bench_threads" sram-pins top-bench
}

flow_lane() {
    step flow "$flow_threads" corr-synth
    step flow "$flow_threads" corr-synth-check corr-synth
    step flow "$flow_threads" corr-floorplan corr-synth-check
    step flow "$flow_threads" corr-early corr-floorplan
    step flow "$flow_threads" corr-place corr-early
    step flow "$flow_threads" corr-floorplan-check corr-place
    step flow "$flow_threads" top-floorplan-check-bad
    step flow "$flow_threads" tm2-wide-space-bad
    step flow "$flow_threads" top-synth
    step flow "$flow_threads" top-early top-synth
}

# The reference model writes the bench's cases again, so it runs before the benches read them.
start=$SECONDS
step model "$threads" model-check
if ((threads > 1)); then
    corr_lane &
    top_lane &
    flow_lane &
    wait
else
    corr_lane
    top_lane
    flow_lane
fi

passed=$(grep -lx pass "$results"/* | wc -l)
failed=$(grep -lx fail "$results"/* | wc -l)
echo "$passed passed, $failed failed in $((SECONDS - start)) s"
[[ $failed -eq 0 ]]
