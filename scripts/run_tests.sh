#!/usr/bin/env bash
# Project test run
set -uo pipefail
cd "$(dirname "$0")/.."

OUT=build/ci
JOBS=${JOBS:-4}
mkdir -p "$OUT"
passed=0
failed=0
failures=()

# Record one step's outcome
record() {
    local name=$1 status=$2
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        echo "test: $name passed"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "test: $name FAILED (log in $OUT/$name.log)"
        tail -n 30 "$OUT/$name.log" | sed 's/^/    /'
    fi
}

# Run one step in the background with its own log
start() {
    local name=$1
    shift
    echo "test: $name started $(date +%T)"
    ( "$@" > "$OUT/$name.log" 2>&1; echo $? > "$OUT/$name.rc" ) &
}

# Collect a background step
finish() {
    local name=$1
    wait_for "$OUT/$name.rc"
    record "$name" "$(cat "$OUT/$name.rc")"
}

wait_for() {
    while [ ! -f "$1" ]; do
        sleep 5
    done
}

# Fail on a signoff verdict other than PASS or PARTIAL
signoff_step() {
    local log=$1
    shift
    signoff run "$@" | tee "$log.out"
    grep -qE "^SIGNOFF (PASS|PARTIAL)" "$log.out"
}

rm -f "$OUT"/*.rc

# Reference model
python3 -m unittest discover -s model > "$OUT/model.log" 2>&1
record model $?

# Benches, coverage and mutants at both levels, beside the flow
start partition_function signoff_step "$OUT/partition_function" signoff/vnm_partition.toml \
    --only lock,design,bench,coverage,mutants --out "$OUT/vnm_partition" -j "$JOBS"
start top_function signoff_step "$OUT/top_function" signoff/bhangra_vnm.toml \
    --only lock,design,bench,coverage,mutants --out "$OUT/bhangra_vnm" -j "$JOBS"

# One-line RTL faults that the top bench must catch
start bench_faults python3 scripts/bench_faults.py --out "$OUT/bench_faults" --jobs "$JOBS"

# Partition through placement with its checks, and the top's netlist
make ci-flow THREADS="$JOBS" > "$OUT/flow.log" 2>&1
record flow $?

# Early sign-off of every level on what the flow built
signoff_step "$OUT/partition_early" signoff/vnm_partition.toml \
    --early build/flow/vnm_partition/place.odb --out "$OUT/vnm_partition.early" -j "$JOBS" \
    > "$OUT/partition_early.log" 2>&1
record partition_early $?
signoff_step "$OUT/top_early" signoff/bhangra_vnm.toml \
    --early build/flow/bhangra_vnm/synth.v --out "$OUT/bhangra_vnm.early" -j "$JOBS" \
    > "$OUT/top_early.log" 2>&1
record top_early $?

finish partition_function
finish top_function
finish bench_faults

echo "test: summary $(date +%T)"
for name in "${failures[@]}"; do
    echo "test: failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
