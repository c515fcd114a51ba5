#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_scan.sh : scan shift check of a level with its failure cases
# ----------------------------------------------------------------------------
#
# Usage: tests/scan/run_scan.sh OUT_DIR irc_slice SLICE.v
#        tests/scan/run_scan.sh OUT_DIR irc_top TOP.v SLICE.v

set -u
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
if [ $# -lt 3 ]; then
    sed -n '6,7p' "$0"
    exit 2
fi
out=$1
level=$2
shift 2

case $level in
    irc_slice) prefix=scan_slice ;;
    irc_top)   prefix=scan_top ;;
    *)         echo "FAIL unknown level $level"; exit 2 ;;
esac

failed=0
mkdir -p "$out"
"$ROOT/scripts/scan_shift.sh" --out "$out/$level" "$level" "$@" > "$out/$level.log" 2>&1
status=$?
verdict=$(grep -E '^SCAN (PASS|FAIL)$' "$out/$level.log" | tail -1)
echo "$level: ${verdict:-no verdict} (see $out/$level.log)"
if [ $status -ne 0 ] || [ "$verdict" != "SCAN PASS" ]; then
    failed=1
fi

# Every case of the level must make the check fail in the way it states
cases=("$ROOT"/tests/cases/${prefix}_*.edit)
if [ ! -f "${cases[0]}" ]; then
    echo "FAIL no failure case for $level"
    failed=1
fi
for case_file in "${cases[@]}"; do
    [ -f "$case_file" ] || continue
    name=$(basename "$case_file" .edit)
    "$ROOT/scripts/scan_shift.sh" --out "$out/$name" --selftest "$case_file" "$level" "$@" > "$out/$name.log" 2>&1
    status=$?
    verdict=$(grep -E '^SELFTEST (PASS|FAIL)' "$out/$name.log" | tail -1)
    echo "$name: ${verdict:-no verdict} (see $out/$name.log)"
    if [ $status -ne 0 ] || [ "$verdict" != "SELFTEST PASS" ]; then
        failed=1
    fi
done

exit $failed
