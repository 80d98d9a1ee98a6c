#!/usr/bin/env bash
# Run one of the project's checks on a bad input. It passes only when the check fails with
# status 1 and prints every expected line, so a check that could not run does not count.
# Several expected lines stand before a '--' that ends them.
set -u
expected=()
if printf '%s\n' "$@" | grep -qx -- '--'; then
  while [ "$1" != "--" ]; do
    expected+=("$1")
    shift
  done
  shift
else
  expected=("$1")
  shift
fi

log=$(mktemp)
"$@" > "$log" 2>&1
status=$?
grep -E '^(PASS|FAIL)' "$log"
missing=0
for line in "${expected[@]}"; do
  if ! grep -F -q -- "$line" "$log"; then
    echo "missing: $line"
    missing=$((missing + 1))
  fi
done
rm -f "$log"

if [ "$status" -eq 1 ] && [ "$missing" -eq 0 ]; then
  echo "PASS bad input: the check failed as expected (${expected[*]})"
  exit 0
fi
echo "FAIL bad input: status $status, expected 1 with every line of '${expected[*]}'"
exit 1
