#!/bin/sh
# usage: run_check.sh REPORT COMMAND...
set -u
report=$1
shift
log=${report%.rpt}.log
mkdir -p "$(dirname "$report")"
rm -f "$report"

REPORT=$report "$@" > "$log" 2>&1
status=$?

if [ ! -s "$report" ]; then
  tail -5 "$log"
  echo "FAIL $report: not written (exit $status), log in $log"
  exit 2
fi
cat "$report"

# A check passes only if it says so on its last line, so that a tool that
# stops early with status 0 still fails.
if [ "$status" -eq 0 ] && ! tail -1 "$report" | grep -q '^PASS '; then
  echo "FAIL $report: no verdict on its last line"
  exit 2
fi
exit "$status"
