#!/usr/bin/env bash
# Sign-off of every level
set -uo pipefail
cd "$(dirname "$0")/.."

OUT=build/signoff_all
JOBS=${JOBS:-4}
mkdir -p "$OUT"
results=()
status=0

# Tell whether a key of the project's own checks stands in signoff/pending
pending() {
    [ -f signoff/pending ] && grep -qE "^$1[[:space:]]" signoff/pending
}

# Run one step with its own log, and record PASS, OPEN or FAIL
step() {
    local key=$1
    shift
    echo "signoff_all: $key started $(date +%T)"
    if "$@" > "$OUT/$key.log" 2>&1; then
        results+=("PASS  $key")
    elif pending "$key"; then
        results+=("OPEN  $key (listed in signoff/pending)")
    else
        results+=("FAIL  $key (log in $OUT/$key.log)")
        status=1
    fi
    echo "signoff_all: ${results[-1]}"
}

# Run the command at one level; OPEN counts as open, PARTIAL never passes.
# Each run writes its figures to runs/signoff.csv, which is committed after it.
level() {
    local name=$1
    signoff run "signoff/$name.toml" -j "$JOBS" --record | tee "$OUT/$name.verdict"
    local verdict
    verdict=$(grep -E "^SIGNOFF " "$OUT/$name.verdict" | tail -1)
    case "$verdict" in
        "SIGNOFF PASS"*) return 0 ;;
        "SIGNOFF OPEN"*) return 2 ;;
        *) return 1 ;;
    esac
}

level_step() {
    local name=$1
    echo "signoff_all: signoff $name started $(date +%T)"
    level "$name" > "$OUT/signoff_$name.log" 2>&1
    case $? in
        0) results+=("PASS  signoff $name") ;;
        2) results+=("OPEN  signoff $name (its pending rows)") ;;
        *) results+=("FAIL  signoff $name (log in $OUT/signoff_$name.log)"); status=1 ;;
    esac
    echo "signoff_all: ${results[-1]}"
}

# Build every level to GDS, the partition's views on the way
step build_partition make partition-final views THREADS="$JOBS"
step build_top make top-final THREADS="$JOBS"

# The sign-off command at each level, the partition first
level_step vnm_partition
level_step bhangra_vnm

# The project's own checks
step scan_shift_partition make scan-shift-partition
step scan_shift_top make scan-shift-top
step four_state_partition make four-state-partition
step four_state_top make four-state-top
step layout_partition make check-layout-partition
step layout_top make check-layout-top
step flat_timing_func make flat-timing-func
step flat_timing_shift make flat-timing-shift

echo "signoff_all: summary $(date +%T)"
printf '%s\n' "${results[@]}"
if [ $status -ne 0 ]; then
    echo "signoff_all: FAIL"
elif printf '%s\n' "${results[@]}" | grep -q "^OPEN"; then
    echo "signoff_all: OPEN, not signed off"
else
    echo "signoff_all: PASS"
fi
exit $status
