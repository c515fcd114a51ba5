#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_top_unit.sh : unit testbenches of the top-level units
# ----------------------------------------------------------------------------

set -u

root="$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)"
build="${root}/build/top_rtl/unit"
rtl="${root}/rtl"
cases="${root}/tests/cases"
mkdir -p "${build}"

passed=0
failed=0

record() {
    local name="$1"
    local result="$2"
    if [ "${result}" = "pass" ]; then
        passed=$((passed + 1))
        echo "PASS ${name}"
    else
        failed=$((failed + 1))
        echo "FAIL ${name}"
    fi
}

# ----------------------------------------------------------------------------
# Vectors match the generator
# ----------------------------------------------------------------------------

mkdir -p "${build}/cases"
if python3 "${root}/model/gen_top_unit_cases.py" --out "${build}/cases" \
    && cmp -s "${build}/cases/top_scale.txt" "${cases}/top_scale.txt" \
    && cmp -s "${build}/cases/top_dist.txt" "${cases}/top_dist.txt" \
    && cmp -s "${build}/cases/top_regs.txt" "${cases}/top_regs.txt"; then
    record "case files up to date" pass
else
    record "case files up to date" fail
fi

# ----------------------------------------------------------------------------
# Benches
# ----------------------------------------------------------------------------

# build NAME SOURCES...
build_bench() {
    local name="$1"
    shift
    verilator --binary --timing -j 2 -Wno-fatal -Wno-ZERODLY --top-module "${name}" \
        --Mdir "${build}/${name}" -o "${name}" "$@" > "${build}/${name}.build.log" 2>&1
}

# run NAME CASES SEED
run_bench() {
    local name="$1"
    local case_file="$2"
    local seed="$3"
    local log="${build}/${name}.${seed}.log"
    if "${build}/${name}/${name}" "+cases=${case_file}" "+seed=${seed}" "+verilator+seed+${seed}" > "${log}" 2>&1 \
        && grep -q "^PASS" "${log}"; then
        record "${name} seed ${seed}" pass
    else
        grep -E "^(ERROR|FAIL)" "${log}" | head -5
        record "${name} seed ${seed}" fail
    fi
}

# bench NAME CASES "SEEDS" SOURCES...
bench() {
    local name="$1"
    local case_file="$2"
    local seeds="$3"
    shift 3
    if ! build_bench "${name}" "$@"; then
        tail -20 "${build}/${name}.build.log"
        record "${name} build" fail
        return
    fi
    for seed in ${seeds}; do
        run_bench "${name}" "${case_file}" "${seed}"
    done
}

bench irc_scale_tb "${cases}/top_scale.txt" "1 2" \
    "${root}/tests/unit/irc_scale_tb.sv" "${rtl}/irc_scale.sv" "${rtl}/irc_clock_gate.sv"

bench irc_regs_tb "${cases}/top_regs.txt" "1 2 3 4 5 6" \
    "${root}/tests/unit/irc_regs_tb.sv" "${rtl}/irc_regs.sv" "${rtl}/irc_reset.sv" "${rtl}/irc_sync.sv"

bench irc_dist_tb "${cases}/top_dist.txt" "1 2 3" \
    "${root}/tests/unit/irc_dist_tb.sv" "${rtl}/irc_dist.sv" "${rtl}/irc_dist_fifo.sv" "${rtl}/irc_clock_gate.sv"

# Directed, so it reads no case file
bench irc_arb_tb none "1 2 3 4" \
    "${root}/tests/unit/irc_arb_tb.sv" "${rtl}/irc_arb.sv"

echo "${passed} passed, ${failed} failed"
if [ "${failed}" -ne 0 ] || [ "${passed}" -eq 0 ]; then
    exit 1
fi
