#!/usr/bin/env bash
# ==============================================================================
# run_bench.sh
# Engine bench on a generated case, with its verdict
# ==============================================================================

# Usage: run_bench.sh OUT SEED SIMULATOR_COMMAND...
# The case is written anew into OUT/case on every run. The bench passes only
# when the simulator exits 0 within the time limit and the log holds
# "engine: 1 passed, 0 failed" and the tile's cycle count.
set -u

out=$1
seed=$2
shift 2
here=$(dirname "$0")
limit=${ENGINE_TIME_LIMIT:-120}

# Case
mkdir -p "$out"
rm -rf "$out/case"
if ! python3 "$here/make_case.py" "$out/case" --seed "$seed" > "$out/case.log" 2>&1; then
  tail -n 5 "$out/case.log"
  echo "ENGINE BENCH FAIL: the case of seed $seed was not written, see $out/case.log"
  exit 1
fi

# Bench
log=$out/sim.log
start=$(date +%s%N)
timeout -k 10 "$limit" "$@" "+case=$out/case" +tiles=1 > "$log" 2>&1
status=$?
tenths=$(( ($(date +%s%N) - start) / 100000000 ))
took="$((tenths / 10)).$((tenths % 10)) s"

verdict=$(grep -m1 -E '^engine: [0-9]+ passed, [0-9]+ failed$' "$log")
cycles=$(sed -n -E 's/^tile 0: taken at [0-9]+, done at [0-9]+, ([0-9]+) cycles$/\1/p' "$log")

if [ "$status" -eq 0 ] && [ "$verdict" = "engine: 1 passed, 0 failed" ] && [ -n "$cycles" ]; then
  echo "ENGINE BENCH PASS: seed $seed, one tile in $cycles cycles ($took)"
  exit 0
fi

tail -n 20 "$log"
if [ "$status" -eq 124 ] || [ "$status" -eq 137 ]; then
  echo "ENGINE BENCH FAIL: no verdict within $limit s, see $log"
elif [ -z "$verdict" ]; then
  echo "ENGINE BENCH FAIL: simulator exited with $status and no verdict, see $log ($took)"
elif [ "$verdict" != "engine: 1 passed, 0 failed" ]; then
  echo "ENGINE BENCH FAIL: $verdict, see $log ($took)"
elif [ "$status" -ne 0 ]; then
  echo "ENGINE BENCH FAIL: the bench passed but the simulator exited with $status, see $log ($took)"
else
  echo "ENGINE BENCH FAIL: no cycle count of tile 0, see $log ($took)"
fi
exit 1
