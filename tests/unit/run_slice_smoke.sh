#!/bin/bash
# -----------------------------------------------------------------------------
# run_slice_smoke.sh : build and run the irc_slice smoke bench
# -----------------------------------------------------------------------------
#
# Usage: tests/unit/run_slice_smoke.sh [LANES ...]   (default: 4 3)
# IRC_LDL_SOURCES may name other irc_ldl and irc_recip sources.

set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=$ROOT/build/slice_rtl
CASES=$ROOT/tests/cases
LANE_SET=${*:-4 3}

LDL_SOURCES=${IRC_LDL_SOURCES:-"$ROOT/rtl/irc_ldl.sv $ROOT/rtl/irc_recip.sv"}
for source in $LDL_SOURCES; do
    if [ ! -f "$source" ]; then
        echo "FAIL: $source is missing"
        exit 1
    fi
done

SOURCES="$ROOT/rtl/irc_clock_gate.sv $ROOT/rtl/irc_sram_64x256.sv $ROOT/rtl/irc_sram_256x128.sv
         $ROOT/sim/models/fakeram7_64x256.sv $ROOT/sim/models/fakeram_256x128.sv
         $ROOT/rtl/irc_lane.sv $ROOT/rtl/irc_slice_fifo.sv $ROOT/rtl/irc_cov.sv $ROOT/rtl/irc_solve.sv
         $ROOT/rtl/irc_seq.sv $ROOT/rtl/irc_slice.sv $LDL_SOURCES
         $ROOT/tests/unit/irc_slice_smoke_tb.sv"

# Suites and bench options
RUNS=(
    "a     +out_ready_pct=60  +in_valid_pct=70  +ready_lag=0 +seed=1"
    "b     +out_ready_pct=30  +in_valid_pct=90  +ready_lag=2 +seed=2"
    "c     +out_ready_pct=90  +in_valid_pct=50  +in_credit=4 +seed=3"
    "edge  +out_ready_pct=80  +in_valid_pct=100 +in_credit=4 +seed=6"
    "b     +out_ready_pct=50  +in_valid_pct=100 +in_credit=4 +seed=8"
    "a     +out_ready_pct=100 +in_valid_pct=100 +ready_lag=0 +seed=4 +flip_kind=700"
    "b     +out_ready_pct=70  +in_valid_pct=90  +ready_lag=1 +seed=7 +reset_at=9000"
    "bench +out_ready_pct=100 +in_valid_pct=100 +in_credit=4 +seed=5"
)

failed=0
for lanes in $LANE_SET; do
    object=$BUILD/obj_lanes$lanes
    mkdir -p "$object"
    if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-WIDTH -Wno-DECLFILENAME \
            --top-module irc_slice_smoke_tb -GLANES=$lanes --Mdir "$object" -o sim \
            $SOURCES > "$object/build.log" 2>&1; then
        echo "FAIL: build for LANES=$lanes (see $object/build.log)"
        failed=1
        continue
    fi
    for run in "${RUNS[@]}"; do
        set -- $run
        suite=$1
        shift
        log=$object/run_${suite}_$(echo "$*" | tr -cd '0-9a-z_=' | tr '=' '-').log
        start=$(date +%s)
        timeout 60 "$object/sim" +case="$CASES/slice_smoke_$suite" "$@" > "$log" 2>&1
        elapsed=$(( $(date +%s) - start ))
        verdict=$(grep -E "^(PASS|FAIL)" "$log" | tail -1)
        if [ -z "$verdict" ]; then
            verdict="FAIL: no verdict (see $log)"
        fi
        echo "LANES=$lanes $suite $* (${elapsed}s): $verdict"
        case "$verdict" in
            PASS*) ;;
            *) failed=1 ;;
        esac
    done
done
exit $failed
