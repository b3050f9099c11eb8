#!/usr/bin/env bash
# ==============================================================================
# run_sim.sh
# One check bench in the simulator, with its verdict
# ==============================================================================

# Usage: run_sim.sh CHECK LOG SIMULATOR_ARGUMENTS...
# CHECK is the verdict prefix that the bench prints (such as "SCAN SHIFT").
# A run passes only when the simulator exits 0 within the time limit and the
# log holds the bench's PASS line, so a crash or a missing file fails.
set -u

check=$1
log=$2
shift 2

threads=${THREADS:-4}
limit=${CHECK_TIME_LIMIT:-600}

mkdir -p "$(dirname "$log")"
start=$(date +%s%N)
timeout "$limit" poppy sim --threads "$threads" --build-threads "$threads" "$@" > "$log" 2>&1
status=$?
tenths=$(( ($(date +%s%N) - start) / 100000000 ))
took="$((tenths / 10)).$((tenths % 10)) s"

verdict=$(grep -m1 -E "^$check (PASS|FAIL):" "$log")

if [ "$status" -eq 0 ] && [[ "$verdict" == "$check PASS:"* ]]; then
  grep -v -E "^$check (PASS|FAIL):" "$log"
  echo "$verdict ($took)"
  exit 0
fi

tail -n 30 "$log" | grep -v -E "^$check (PASS|FAIL):"
if [ "$status" -eq 124 ]; then
  echo "$check FAIL: no verdict within $limit s, see $log"
elif [ -z "$verdict" ]; then
  echo "$check FAIL: simulator exited with $status and no verdict, see $log ($took)"
elif [[ "$verdict" == "$check PASS:"* ]]; then
  echo "$check FAIL: the bench passed but the simulator exited with $status, see $log ($took)"
else
  echo "$verdict ($took)"
fi
exit 1
