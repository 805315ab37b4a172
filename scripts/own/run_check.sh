#!/usr/bin/env bash
# Own check runner

set -u
expect=""
if [ "$1" = "--expect-fail" ]; then
  expect=$2
  shift 2
fi
name=$1
report=$2
shift 2
log=${report%.txt}.log
timeout=${OWN_TIMEOUT:-7200}
mkdir -p "$(dirname "$report")"

# Run the check, keeping its own lines ("NAME: ..." and the verdict) in the report
echo "own: running $name ($*)"
timeout "$timeout" "$@" > "$log" 2>&1
status=$?
grep -E "^(own|$name):" "$log" > "$report"

# Give a check that could not run a FAIL verdict of its own
verdict=$(grep -E "^own: $name (PASS|FAIL)" "$report" | tail -n 1)
if [ "$status" -eq 124 ]; then
  verdict="own: $name FAIL timed out after $timeout s (see $log)"
  echo "$verdict" >> "$report"
elif [ -z "$verdict" ]; then
  verdict="own: $name FAIL could not run: exit status $status and no verdict (see $log)"
  echo "$verdict" >> "$report"
elif [ "$status" -ne 0 ] && [[ $verdict == "own: $name PASS"* ]]; then
  verdict="own: $name FAIL exit status $status after a PASS verdict (see $log)"
  echo "$verdict" >> "$report"
fi
cat "$report"

# Judge a good input: exit status 0 and a PASS verdict
if [ -z "$expect" ]; then
  [[ $verdict == "own: $name PASS"* ]]
  exit
fi

# Judge a bad input: the check must fail, with a verdict that matches the pattern
if [[ $verdict == "own: $name PASS"* ]]; then
  echo "own-bad: $name passed a bad input ($report)"
  exit 1
fi
if ! grep -qE -- "$expect" <<< "$verdict"; then
  echo "own-bad: $name failed, but not for the intended reason /$expect/ ($report)"
  exit 1
fi
echo "own-bad: $name failed as intended (/$expect/)"
