#!/usr/bin/env bash
# ==============================================================================
# run_bench.sh
# Every run of the patched top bench, with its verdict
# ==============================================================================

# Usage: run_bench.sh OUT DESIGN TESTS SIMULATOR_COMMAND...
# The runs are the plusargs of the bench in DESIGN, then +test=NAME for each
# word of TESTS, each with +period_ns of the design's first clock. A run passes
# only when the simulator exits 0 within the time limit and the last line of
# its log is BENCH PASS. The workload run must also print its tile_cycles
# figure, at most 7,500.
set -u

out=$1
design=$2
tests=$3
shift 3
limit=${BYPASS_TIME_LIMIT:-120}

# Runs
mapfile -t lines < <(python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
print(design["clocks"][0]["period_ns"])
print("\n".join(design["bench"]["plusargs"]))
' "$design")
if [ "${#lines[@]}" -lt 2 ]; then
  echo "ECO BYPASS BENCH FAIL: no runs read from $design"
  exit 1
fi
period=${lines[0]}
runs=("${lines[@]:1}")
for test in $tests; do
  runs+=("+test=$test")
done

mkdir -p "$out"
failed=0
total=0

for run in "${runs[@]}"; do
  name=$(echo "$run" | sed -e 's/+//g' -e 's/ /,/g')
  log=$out/$name.log
  start=$(date +%s%N)
  timeout -k 10 "$limit" "$@" $run "+period_ns=$period" > "$log" 2>&1
  status=$?
  tenths=$(( ($(date +%s%N) - start) / 100000000 ))
  total=$((total + tenths))
  took="$((tenths / 10)).$((tenths % 10)) s"
  last=$(tail -n 1 "$log")
  figure=""

  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ]; then
    if [[ "$run" == "+test=workload"* ]]; then
      figure=$(sed -n -E 's/^FIGURE tile_cycles ([0-9]+)$/\1/p' "$log")
      if [ -z "$figure" ] || [ "$figure" -gt 7500 ]; then
        echo "$name: tile_cycles '${figure}' is missing or over 7,500, see $log ($took)"
        failed=$((failed + 1))
        continue
      fi
      figure=", tile_cycles $figure"
    fi
    echo "$name: pass$figure ($took)"
    continue
  fi

  failed=$((failed + 1))
  grep -m1 -E "^ERROR" "$log"
  if [ "$status" -eq 124 ] || [ "$status" -eq 137 ]; then
    echo "$name: no verdict within $limit s, see $log"
  else
    echo "$name: FAIL, exit $status, last line '$last', see $log ($took)"
  fi
done

took="$((total / 10)).$((total % 10)) s"
if [ "$failed" -ne 0 ]; then
  echo "ECO BYPASS BENCH FAIL: $failed of ${#runs[@]} runs failed ($took)"
  exit 1
fi
echo "ECO BYPASS BENCH PASS: ${#runs[@]} runs ($took)"
exit 0
