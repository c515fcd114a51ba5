#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# slot_run.sh : full-bandwidth slot runs of irc_top
# ----------------------------------------------------------------------------
#
# Usage: scripts/slot_run.sh [--selftest] [--build DIR]
# --selftest stops after the two cases that the check must report as failures.

set -u
cd "$(dirname "$0")/.."

BUILD=build/slot
SELFTEST_ONLY=0
while [ $# -gt 0 ]; do
    case $1 in
        --selftest) SELFTEST_ONLY=1 ;;
        --build)    BUILD=$2; shift ;;
        *)          echo "unknown option $1"; exit 2 ;;
    esac
    shift
done

START=$SECONDS
LOGS=$BUILD/logs
BINARY=$BUILD/obj/irc_slot_tb
mkdir -p "$LOGS"
failed=0

finish() {
    local label=SLOT
    if [ "$SELFTEST_ONLY" = 1 ]; then
        label="SLOT SELFTEST"
    fi
    echo "run time $((SECONDS - START)) s"
    if [ "$failed" = 0 ]; then
        echo "$label PASS"
        exit 0
    fi
    echo "$label FAIL"
    exit 1
}

# ============================================================================
# Vectors match their generator
# ============================================================================

rm -rf "$BUILD/cases"
if ! python3 model/gen_slot_cases.py --out "$BUILD/cases" > "$LOGS/generate.log" 2>&1; then
    echo "FAIL vectors: model/gen_slot_cases.py failed (see $LOGS/generate.log)"
    failed=1
    finish
fi
generated=$(cd "$BUILD/cases" && ls slot_*.hex)
committed=$(cd tests/cases && ls slot_*.hex 2>/dev/null)
stale=0
if [ "$generated" != "$committed" ]; then
    stale=1
fi
for file in $generated; do
    if ! cmp -s "$BUILD/cases/$file" "tests/cases/$file"; then
        echo "     tests/cases/$file differs from the generator's output"
        stale=1
    fi
done
if [ $stale = 0 ]; then
    echo "PASS vectors: $(echo "$generated" | wc -l) files in tests/cases match model/gen_slot_cases.py"
else
    echo "FAIL vectors: tests/cases/slot_*.hex are not the generator's output"
    failed=1
fi

# ============================================================================
# Build
# ============================================================================

if ! verilator --binary --timing -j 2 --top-module irc_slot_tb -Mdir "$BUILD/obj" -o irc_slot_tb \
        tests/slot/irc_slot_tb.sv rtl/*.sv sim/models/*.sv > "$LOGS/build.log" 2>&1; then
    grep -E '%(Error|Warning)' "$LOGS/build.log" | head -20
    echo "FAIL build (see $LOGS/build.log)"
    failed=1
    finish
fi
echo "PASS build ($((SECONDS - START)) s)"

# ============================================================================
# Runs
# ============================================================================

# Every line of a log must be a known form; last is the closing verdict
check_log() {
    local log=$1
    local unknown
    unknown=$(grep -vE '^(SCENARIO |SLOT ERROR |SLOT (PASS|FAIL)|- )' "$log" | grep -v '^\s*$' | head -5)
    if [ -n "$unknown" ]; then
        echo "     unparsed lines in $log:"
        echo "$unknown" | sed 's/^/       /'
        last="unparsed lines"
        return 1
    fi
    last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -n 1)
}

# run NAME TIMEOUT ARGS...
run() {
    local name=$1
    local limit=$2
    shift 2
    local log=$LOGS/$name.log
    timeout "$limit" "$BINARY" "$@" > "$log" 2>&1
    echo $? > "$LOGS/$name.status"
}

# The corrupted expected beat must be found, and a bound of 1,000 cycles
# must fail a slot that is otherwise correct
run corrupt 120 +scenarios=corrupt
check_log "$LOGS/corrupt.log"
if [ "$(cat "$LOGS/corrupt.status")" = 0 ] && [[ "$last" == "SLOT FAIL"* ]] \
        && grep -q '^SLOT ERROR .*slot slot_bad012 beat 100: .*data differs' "$LOGS/corrupt.log" \
        && grep -qE '^SCENARIO corrupt slot: [0-9]+ cycles, limit 530000, 1 beat mismatches, FAIL$' "$LOGS/corrupt.log"; then
    echo "PASS selftest corrupt: the wrong beat 100 of tests/cases/slot_bad012.beat.hex was reported"
else
    echo "FAIL selftest corrupt: the wrong expected beat was not reported (see $LOGS/corrupt.log)"
    failed=1
fi

run bound 300 +scenarios=short +limit_cycles=1000
check_log "$LOGS/bound.log"
if [ "$(cat "$LOGS/bound.status")" = 0 ] && [[ "$last" == "SLOT FAIL"* ]] \
        && grep -qE '^SCENARIO short slot: [0-9]+ cycles, limit 1000, 0 beat mismatches, FAIL$' "$LOGS/bound.log"; then
    echo "PASS selftest bound: $(grep -oE '[0-9]+ cycles, limit 1000' "$LOGS/bound.log") was reported as a failure"
else
    echo "FAIL selftest bound: a bound of 1,000 cycles did not fail (see $LOGS/bound.log)"
    failed=1
fi

if [ "$SELFTEST_ONLY" = 1 ]; then
    finish
fi

# Full-bandwidth scenarios at the limit of 530,000 cycles
scenarios=(equal mixed sequential priority priority_mixed)
run scenarios 1800 +scenarios="$(IFS=,; echo "${scenarios[*]}")"
log=$LOGS/scenarios.log
grep '^SCENARIO\|^SLOT ERROR' "$log" | sed 's/^/     /'
check_log "$log"
status=$(cat "$LOGS/scenarios.status")
for name in "${scenarios[@]}"; do
    verdict=$(grep -E "^SCENARIO $name (slot|worst carrier slot): [0-9]+ cycles, limit 530000, [0-9]+ beat mismatches, (PASS|FAIL)$" "$log")
    if [[ "$verdict" == *", PASS" ]]; then
        echo "PASS scenario $name: $(echo "$verdict" | grep -oE '[0-9]+ cycles')"
    else
        echo "FAIL scenario $name: ${verdict:-no verdict line}"
        failed=1
    fi
done

# The serial source's whole span is kept as a figure and not judged
serial=$(grep -E '^SCENARIO sequential serial source: [0-9]+ cycles from the first word to the last weight, not judged$' "$log" \
    | grep -oE '[0-9]+ cycles')
if [ -n "$serial" ]; then
    echo "FIGURE serial source, 4 x 273 RBs: $serial from the first word to the last weight"
else
    echo "FAIL figure serial source: no figure line"
    failed=1
fi

if [ "$status" != 0 ] || [ "$last" != "SLOT PASS" ]; then
    echo "FAIL scenario run: exit status $status, last line '$last' (see $log)"
    failed=1
fi

finish
