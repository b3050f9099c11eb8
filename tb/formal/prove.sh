#!/usr/bin/env bash
# ==============================================================================
# prove.sh
# SymbiYosys tasks and the status each must end in
# ==============================================================================

# Usage: prove.sh LABEL EXPECT SCRIPT:TASK...
# Every task runs, from this folder into BUILD, and counts only when the
# first word of its status file is EXPECT, so an error, a time-out, an
# unknown result or a missing status fails the whole call.
set -u

label=$1
expect=$2
shift 2

cd "$(dirname "$0")"
build=${BUILD:-../../build/formal}
sby=${SBY:-sby}
jobs=${JOBS:-2}
limit=${PROOF_TIME_LIMIT:-3000}

mkdir -p "$build"
start_all=$(date +%s)
good=0
total=0
wrong=()

for run in "$@"; do
  script=${run%%:*}
  task=${run#*:}
  total=$((total + 1))
  log=$build/${script}_$task.log
  work=$build/${script}_$task

  start=$(date +%s)
  if [ -f "$script.sby" ]; then
    rm -rf "$work"
    timeout -k 30 "$limit" "$sby" -f -j "$jobs" --prefix "$build/$script" "$script.sby" "$task" \
      > "$log" 2>&1
    code=$?
  else
    echo "no file $script.sby" > "$log"
    code=2
  fi
  took=$(($(date +%s) - start))

  status=""
  if [ -f "$work/status" ]; then
    status=$(awk 'NR == 1 { print $1 }' "$work/status")
  fi
  if [ "$code" -eq 124 ] || [ "$code" -eq 137 ]; then
    result="no status within $limit s"
  elif [ -z "$status" ]; then
    result="no status, sby exited with $code"
  else
    result=$status
  fi

  # The first failed assertion, with its step
  where=$(sed -n -E 's/.*summary: +failed assertion [^ ]*\.([^ .]+) at .* step ([0-9]+)$/, \1 at step \2/p' \
    "$log" | head -n 1)

  # A PASS also needs sby's own exit 0
  if [ "$result" = "$expect" ] && { [ "$expect" != PASS ] || [ "$code" -eq 0 ]; }; then
    good=$((good + 1))
    echo "$script $task: $result$where ($took s)"
  else
    wrong+=("$script $task: $result")
    echo "$script $task: $result$where where $expect was expected, see $log ($took s)"
  fi
done

took=$(($(date +%s) - start_all))
if [ "$good" -eq "$total" ]; then
  echo "$label PASS: $good of $total tasks ended $expect ($took s)"
  exit 0
fi
list=$(printf ', %s' "${wrong[@]}")
echo "$label FAIL: $good of $total tasks ended $expect, ${list:2}"
exit 1
