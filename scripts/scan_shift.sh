#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# scan_shift.sh : scan shift simulation of a final netlist
# ----------------------------------------------------------------------------
#
# Usage: scripts/scan_shift.sh [--out DIR] [--selftest CASE] irc_slice SLICE.v
#        scripts/scan_shift.sh [--out DIR] [--selftest CASE] irc_top TOP.v SLICE.v

set -u
ROOT=$(cd "$(dirname "$0")/.." && pwd)
PYTHON=${PYTHON_EXE:-python3}
KIT=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
BUILD_TIMEOUT=${SCAN_BUILD_TIMEOUT:-1800}
RUN_TIMEOUT=${SCAN_RUN_TIMEOUT:-900}

out=""
case_file=""
while [ $# -gt 0 ]; do
    case $1 in
        --out)      out=$2; shift 2 ;;
        --selftest) case_file=$2; shift 2 ;;
        -*)         echo "unknown option $1"; exit 2 ;;
        *)          break ;;
    esac
done
if [ $# -lt 2 ]; then
    sed -n '6,7p' "$0"
    exit 2
fi
level=$1
shift
netlists=("$@")
out=${out:-$ROOT/build/scan/$level}

fail() {
    echo "FAIL $*"
    echo "SCAN FAIL"
    if [ -n "$case_file" ]; then
        echo "SELFTEST FAIL: the check stopped before the case could be judged"
    fi
    exit 1
}

for netlist in "${netlists[@]}"; do
    [ -f "$netlist" ] || fail "netlist $netlist is missing"
done
for tool in yosys verilator "$PYTHON"; do
    command -v "$tool" > /dev/null || fail "$tool is not installed"
done
if [ -n "$case_file" ] && [ ! -f "$case_file" ]; then
    fail "case $case_file is missing"
fi
mkdir -p "$out"
start=$SECONDS

# ============================================================================
# Cell models
# ============================================================================

# Functional models of the standard cells from the kit's SS Liberty. Flops
# are written again from their ff groups as one always block each, which
# Verilator builds many times faster than Yosys's gate form, and the clock
# gates, whose statetable read_liberty skips, get a latch model.
sequential=()
liberty=()
for flavour in L R SL; do
    sequential+=("$KIT/lib/NLDM/asap7sc7p5t_SEQ_${flavour}VT_SS_nldm_220123.lib")
    liberty+=("${sequential[-1]}")
    for group in AO_:211120 INVBUF_:220122 OA_:211120 SIMPLE_:211120; do
        liberty+=("$KIT/lib/NLDM/asap7sc7p5t_${group%%:*}${flavour}VT_SS_nldm_${group##*:}.lib.gz")
    done
done
script=""
for file in "${liberty[@]}"; do
    [ -f "$file" ] || fail "Liberty file $file is missing"
    script+="read_liberty -ignore_miss_func $file; "
done
yosys -q -l "$out/cells.log" -p "$script write_verilog -noattr $out/cells.v" > /dev/null 2>&1 \
    || fail "cell models from Liberty (see $out/cells.log)"
"$PYTHON" "$ROOT/scripts/scan_chains.py" models --cells "$out/cells.v" --output "$out/models.v" \
    "${sequential[@]}" || fail "flop and clock gate models"
models=("$out/models.v" "$ROOT"/sim/models/*.sv)
echo "cell models done ($((SECONDS - start)) s)"

# ============================================================================
# Failure case
# ============================================================================

expect=""
if [ -n "$case_file" ]; then
    edited=$out/$(basename "${netlists[0]}" .v).case.v
    expect=$("$PYTHON" "$ROOT/scripts/scan_chains.py" case --level "$level" --models "${models[@]}" \
        --case "$case_file" --netlist "${netlists[0]}" --output "$edited") \
        || { echo "$expect"; fail "case $case_file could not be applied"; }
    netlists[0]=$edited
    echo "case $(basename "$case_file") applied, expected to fail in: $expect"
fi

# ============================================================================
# Chain trace and bench
# ============================================================================

"$PYTHON" "$ROOT/scripts/scan_chains.py" trace --level "$level" --out "$out" --models "${models[@]}" \
    -- "${netlists[@]}" || fail "chain trace"
echo "trace done ($((SECONDS - start)) s)"

# ============================================================================
# Simulation
# ============================================================================

# Lint warnings are not fatal, since a gate netlist leaves many cell
# outputs open. A structure-only case needs no simulation.
rm -f "$out/shift.log"
if [ "$expect" = "structure" ]; then
    echo "simulation left out: the case is judged on the trace alone"
elif [ ! -f "$out/scan_shift_dut.svh" ]; then
    echo "simulation left out: no chain could be traced"
else
    build_start=$SECONDS
    timeout "$BUILD_TIMEOUT" verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
        --top-module scan_shift_tb --Mdir "$out/obj" -o scan_shift "+incdir+$out" \
        "${models[@]}" "$out/shift_netlist.v" "$ROOT/tests/scan/scan_shift_tb.sv" > "$out/build.log" 2>&1
    status=$?
    if [ $status -ne 0 ]; then
        tail -n 20 "$out/build.log"
        echo "simulator build failed with status $status (a timeout gives 124)"
    else
        echo "simulator build done ($((SECONDS - build_start)) s)"
        run_start=$SECONDS
        timeout "$RUN_TIMEOUT" "$out/obj/scan_shift" > "$out/shift.log" 2>&1
        status=$?
        echo "EXIT STATUS $status" >> "$out/shift.log"
        echo "shift simulation ended with status $status ($((SECONDS - run_start)) s)"
    fi
fi

# ============================================================================
# Verdict
# ============================================================================

echo
report=("$PYTHON" "$ROOT/scripts/scan_chains.py" report --chains "$out/chains.json" --log "$out/shift.log")
if [ -n "$case_file" ]; then
    report+=(--expect "$expect")
fi
if [ "$expect" = "structure" ]; then
    report+=(--no-simulation)
fi
"${report[@]}"
verdict=$?
echo "total $((SECONDS - start)) s"
exit $verdict
