#!/bin/bash
# ----------------------------------------------------------------------------
# run_unit.sh : build and run the lane, recip and ldl unit benches
# ----------------------------------------------------------------------------

set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=$ROOT/build/unit
CASES=$ROOT/tests/cases
RTL=$ROOT/rtl

mkdir -p "$BUILD"

# Vectors come from the reference model, so regenerate them first
if ! python3 "$ROOT/model/gen_unit_cases.py"; then
    echo "vector generation failed"
    echo "0 passed, 1 failed"
    exit 1
fi

passed=0
failed=0

run_bench() {
    local bench=$1
    shift
    local dir=$BUILD/$bench
    local log=$BUILD/$bench.log

    if ! verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint \
            --top-module "$bench" -Mdir "$dir" "$@" > "$BUILD/$bench.build.log" 2>&1; then
        echo "FAIL $bench: build failed, see $BUILD/$bench.build.log"
        failed=$((failed + 1))
        return
    fi

    "$dir/V$bench" +cases="$CASES" > "$log" 2>&1
    local status=$?
    grep -E "^(PASS|FAIL|ERROR|cases|cycles|reciprocal)|Assertion" "$log"

    # A bench passes only with a PASS line and a clean exit
    if [ $status -eq 0 ] && grep -q "^PASS $bench" "$log"; then
        passed=$((passed + 1))
    else
        echo "FAIL $bench: exit status $status, see $log"
        failed=$((failed + 1))
    fi
}

run_bench irc_lane_tb \
    "$RTL/irc_clock_gate.sv" "$RTL/irc_lane.sv" "$ROOT/tests/unit/irc_lane_tb.sv"

run_bench irc_recip_tb \
    "$RTL/irc_recip.sv" "$ROOT/tests/unit/irc_recip_tb.sv"

run_bench irc_ldl_tb \
    "$RTL/irc_clock_gate.sv" "$RTL/irc_lane.sv" "$RTL/irc_recip.sv" "$RTL/irc_ldl.sv" \
    "$ROOT/tests/unit/irc_ldl_tb.sv"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
