#!/bin/sh
# Stands in for the sign-off command in the self-test of
# scripts/signoff_step.sh: writes a report into --out and exits with
# FAKE_STATUS (default 0).
out=""
while [ $# -gt 0 ]; do
    [ "$1" = "--out" ] && out=$2
    shift
done
[ -n "$out" ] || { echo "fake sign-off: no --out" >&2; exit 2; }
mkdir -p "$out"
echo '{}' > "$out/report.json"
echo "fake sign-off: ran into $out"
exit "${FAKE_STATUS:-0}"
