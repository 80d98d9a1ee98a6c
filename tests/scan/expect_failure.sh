#!/usr/bin/env bash
# Run one of the project's checks on a bad input. It passes only when the check fails with
# status 1 and prints the expected line, so a check that could not run does not count.
set -u
expected=$1
shift

log=$(mktemp)
"$@" > "$log" 2>&1
status=$?
grep -E '^(PASS|FAIL)' "$log"
found=$(grep -F -c -- "$expected" "$log")
rm -f "$log"

if [ "$status" -eq 1 ] && [ "$found" -gt 0 ]; then
  echo "PASS bad input: the check failed as expected ($expected)"
  exit 0
fi
echo "FAIL bad input: status $status, expected 1 with a line containing '$expected'"
exit 1
