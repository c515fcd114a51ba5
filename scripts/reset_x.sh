#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# reset_x.sh : four-state reset simulation of irc_top in Icarus
# ----------------------------------------------------------------------------
#
# Usage: scripts/reset_x.sh [--selftest] [--build DIR]
# --selftest stops after the runs without reset, which must fail.

set -u
cd "$(dirname "$0")/.."

BUILD=build/reset_x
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
mkdir -p "$LOGS"
failed=0

finish() {
    local label=RESET-X
    if [ "$SELFTEST_ONLY" = 1 ]; then
        label="RESET-X SELFTEST"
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
# Sources
# ============================================================================

# Icarus 13 cannot elaborate irc_lane.sv (variable-indexed writes to packed
# arrays in functions) or irc_ldl.sv (an enum assigned from a conditional),
# so Yosys elaborates those two and writes them as Verilog. The rtl view
# simulates every other module from its source, where an unknown if
# condition takes the else branch. The elaborated view takes every module
# through Yosys, whose muxes pass X on an unknown select, as gates would.
ALL_SOURCES=$(ls rtl/*.sv sim/models/*.sv | tr '\n' ' ')

# elaborate NAME TOP [BLACKBOX ...] writes $BUILD/NAME.v
elaborate() {
    local name=$1
    local top=$2
    shift 2
    local boxes=""
    for module in "$@"; do
        boxes="$boxes --blackboxed-module $module"
    done
    if ! yosys -q -l "$LOGS/yosys_$name.log" -p "read_slang $ALL_SOURCES --top $top $boxes; \
            proc; opt_clean; write_verilog -noattr $BUILD/$name.raw.v" > /dev/null 2>&1; then
        echo "FAIL sources: Yosys could not elaborate $top (see $LOGS/yosys_$name.log)"
        return 1
    fi

    # The import of a black box turns its localparams into overrides, which
    # Icarus refuses, so parameter lists of instances are dropped
    awk '/^  irc_[a-z_0-9]+ #\($/ { skip = 1; name = $1; next }
         skip && /^  \) / { sub(/^  \) /, "  " name " "); skip = 0; print; next }
         skip { next }
         { print }' "$BUILD/$name.raw.v" > "$BUILD/$name.v"
    if grep -qE '^\s*initial\b|^\s*reg\s[^;]*=' "$BUILD/$name.v"; then
        echo "FAIL sources: $BUILD/$name.v holds initial values"
        return 1
    fi
}

elaborate rtl_lane irc_lane irc_clock_gate                               || { failed=1; finish; }
elaborate rtl_ldl  irc_ldl irc_clock_gate irc_recip                      || { failed=1; finish; }
elaborate elab_top irc_top irc_slice                                     || { failed=1; finish; }
elaborate elab_slice irc_slice irc_lane irc_ldl                          || { failed=1; finish; }
elaborate elab_lane irc_lane                                             || { failed=1; finish; }
elaborate elab_ldl irc_ldl                                               || { failed=1; finish; }

rtl_sources="$(ls rtl/*.sv | grep -vE 'rtl/irc_(lane|ldl)\.sv$' | tr '\n' ' ') sim/models/*.sv \
             $BUILD/rtl_lane.v $BUILD/rtl_ldl.v"
elab_sources="$BUILD/elab_top.v $BUILD/elab_slice.v $BUILD/elab_lane.v $BUILD/elab_ldl.v"

# Both views compile side by side, one process each
build() {
    local view=$1
    shift
    # shellcheck disable=SC2068
    iverilog -g2012 -o "$BUILD/$view.vvp" -s irc_reset_x_tb tests/reset/irc_reset_x_tb.sv $@ \
        > "$LOGS/build_$view.log" 2>&1
    echo $? > "$LOGS/build_$view.status"
}

build rtl $rtl_sources &
build elaborated $elab_sources &
wait
for view in rtl elaborated; do
    if [ "$(cat "$LOGS/build_$view.status")" != 0 ]; then
        grep -v 'sorry: constant selects' "$LOGS/build_$view.log" | head -20
        echo "FAIL build $view (see $LOGS/build_$view.log)"
        failed=1
    fi
done
if [ "$failed" != 0 ]; then
    finish
fi
echo "PASS build rtl and elaborated views ($((SECONDS - START)) s)"

# ============================================================================
# Runs
# ============================================================================

# Every line must be a known form; last is the closing verdict
check_log() {
    local log=$1
    local unknown
    unknown=$(grep -vE '^(CHECK |RESET-X ERROR |RESET-X (PASS|FAIL)|core_rst_n low for |.*\$finish called at )' "$log" \
        | grep -v '^\s*$' | head -5)
    if [ -n "$unknown" ]; then
        echo "     unparsed lines in $log:"
        echo "$unknown" | sed 's/^/       /'
        last="unparsed lines"
        return 1
    fi
    last=$(grep -v '\$finish called at' "$log" | grep -v '^\s*$' | tail -n 1)
}

# Without either reset the handshake outputs must be seen unknown. The rtl
# view shows out_valid as 0 here, because the scaler's unknown load
# condition takes the else branch, so only the elaborated view must flag it.
selftest_args=$(grep -v '^#' tests/cases/reset_x_no_reset.args)
for view in rtl elaborated; do
    log=$LOGS/${view}_no_reset.log
    outputs="in_ready\[3:0\] reg_ack"
    if [ $view = elaborated ]; then
        outputs="$outputs out_valid"
    fi
    # shellcheck disable=SC2086
    timeout 600 vvp -n "$BUILD/$view.vvp" $selftest_args > "$log" 2>&1
    status=$?
    check_log "$log"
    seen=1
    for output in $outputs; do
        if ! grep -qE "^CHECK $output +[0-9]+ samples on (core|reg)_clk, [0-9]+ unknown" "$log"; then
            seen=0
        fi
    done
    if [ $status = 0 ] && [[ "$last" == "RESET-X FAIL"* ]] && [ $seen = 1 ]; then
        echo "PASS selftest $view: without reset $(echo "$outputs" | tr -d '\\') were reported unknown"
    else
        echo "FAIL selftest $view: the run without reset was not reported (see $log)"
        failed=1
    fi
done

if [ "$SELFTEST_ONLY" = 1 ]; then
    finish
fi

# Both resets at their minimum lengths from an all-X start
for view in rtl elaborated; do
    log=$LOGS/${view}_reset.log
    timeout 900 vvp -n "$BUILD/$view.vvp" > "$log" 2>&1
    status=$?
    check_log "$log"
    echo "     $view view:"
    grep -E '^(core_rst_n|CHECK|RESET-X ERROR)' "$log" | sed 's/^/     /'
    checks=$(grep -c '^CHECK ' "$log")
    if [ $status = 0 ] && [ "$last" = "RESET-X PASS" ] && [ "$checks" -ge 20 ] \
            && ! grep -qE '^CHECK .* unknown from edge' "$log"; then
        echo "PASS reset $view: $checks signals known after the minimum resets"
    else
        echo "FAIL reset $view: exit status $status, last line '$last' (see $log)"
        failed=1
    fi
done

finish
