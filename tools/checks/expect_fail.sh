#!/usr/bin/env bash
# ==============================================================================
# expect_fail.sh
# Runs a check that must fail for a named reason
# ==============================================================================

# Usage: expect_fail.sh LABEL PATTERN LOG COMMAND...
# The fault counts as caught only when COMMAND exits non-zero and its output
# holds PATTERN, so a run that fails for another reason (a missing file, a
# compile error) is not taken as a catch.
set -u

label=$1
pattern=$2
log=$3
shift 3

mkdir -p "$(dirname "$log")"
"$@" > "$log" 2>&1
status=$?
reason=$(grep -m1 -E -- "$pattern" "$log")

if [ "$status" -ne 0 ] && [ -n "$reason" ]; then
  echo "$label: caught, $reason"
  exit 0
fi
tail -n 20 "$log"
if [ "$status" -eq 0 ]; then
  echo "$label: NOT caught, the check passed"
else
  echo "$label: NOT caught, the check failed without '$pattern', see $log"
fi
exit 1
