#!/usr/bin/env bash
# Bad case of scripts/clock_report.tcl: the slice's placed database has no
# clock tree, so the script must fail on the root net's fanout.
set -u
cd "$(dirname "$0")/../.."
if LEVEL=irc_slice DB=build/irc_slice/3_place.odb SPEF=none \
    REPORT=build/irc_slice/reports/clock_report_no_tree.rpt \
    openroad -exit -no_splash scripts/clock_report.tcl > build/irc_slice/logs/clock_report_no_tree.log 2>&1; then
    echo "clock_report.tcl passed a database without a clock tree"
    exit 1
fi
grep -E '^CLOCK FAIL' build/irc_slice/logs/clock_report_no_tree.log
