#!/usr/bin/env bash
# Release run excerpt
#
# scripts/run_excerpt.sh COMMIT CONSOLE_LOG... >runs/release-COMMIT-excerpt.txt
set -euo pipefail
commit=$1
shift

echo "Excerpt of the console logs of the release run of commit $commit, written by scripts/run_excerpt.sh:"
echo "the start and end, every check and verdict line, the flow's scan, shift-hold, port-report and ECO"
echo "summaries, and every SUMMARY and FIGURE line, log by log, without the per-chain scan lines and the"
echo "hand-off's per-bank and per-port figures."

# Keep the verdicts, check lines, summaries and figures of each log
for console in "$@"; do
    test -s "$console"
    echo
    echo "== $(basename "$console")"
    grep -E '^(start|end|exit|real) |^(PASS|FAIL|N/A) +[a-z]|^SIGNOFF |^(scan|shift_hold|port_report|eco): |SUMMARY|^FIGURE |^(own-checks|handoff|release|signoff): ' "$console" |
        grep -vE '^FIGURE (port_latency|readback|handoff_resolved)_|^scan: chain ' || true
done
