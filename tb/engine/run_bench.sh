#!/usr/bin/env bash
# ==============================================================================
# run_bench.sh
# Engine bench on a generated case, with its verdict
# ==============================================================================

# Usage: run_bench.sh OUT SEED SIMULATOR_COMMAND...
# The case is written anew into OUT/case on every run. The bench runs one
# tile, then two tiles after each core reset of ENGINE_RESETS, a list of
# AT:LENGTH:SEGMENT. Each run passes only when the simulator exits 0 within
# the time limit and the log holds "engine: 1 passed, 0 failed", with the
# tile's cycle count in the first run and the reset's line in the others.
set -u

out=$1
seed=$2
shift 2
here=$(dirname "$0")
limit=${ENGINE_TIME_LIMIT:-120}
resets=${ENGINE_RESETS:-}

# Case
mkdir -p "$out"
rm -rf "$out/case"
if ! python3 "$here/make_case.py" "$out/case" --seed "$seed" > "$out/case.log" 2>&1; then
  tail -n 5 "$out/case.log"
  echo "ENGINE BENCH FAIL: the case of seed $seed was not written, see $out/case.log"
  exit 1
fi

# bench NAME LOG LINE ARGS... runs the bench once. LINE, unless empty, must be
# a line of the log. Sets cycles, and on a failure prints why and returns 1.
bench() {
  local name=$1 log=$2 expect=$3
  shift 3
  local start status tenths took verdict
  start=$(date +%s%N)
  timeout -k 10 "$limit" "${command[@]}" "+case=$out/case" "$@" > "$log" 2>&1
  status=$?
  tenths=$(( ($(date +%s%N) - start) / 100000000 ))
  took="$((tenths / 10)).$((tenths % 10)) s"
  total=$((total + tenths))

  verdict=$(grep -m1 -E '^engine: [0-9]+ passed, [0-9]+ failed$' "$log")
  cycles=$(sed -n -E 's/^tile 0: taken at [0-9]+, done at [0-9]+, ([0-9]+) cycles$/\1/p' "$log")

  if [ "$status" -eq 0 ] && [ "$verdict" = "engine: 1 passed, 0 failed" ] && [ -n "$cycles" ] \
     && { [ -z "$expect" ] || grep -q -x -F "$expect" "$log"; }; then
    return 0
  fi

  tail -n 20 "$log"
  if [ "$status" -eq 124 ] || [ "$status" -eq 137 ]; then
    echo "$name: no verdict within $limit s, see $log"
  elif [ -z "$verdict" ]; then
    echo "$name: simulator exited with $status and no verdict, see $log ($took)"
  elif [ "$verdict" != "engine: 1 passed, 0 failed" ]; then
    echo "$name: $verdict, see $log ($took)"
  elif [ "$status" -ne 0 ]; then
    echo "$name: the bench passed but the simulator exited with $status, see $log ($took)"
  elif [ -z "$cycles" ]; then
    echo "$name: no cycle count of tile 0, see $log ($took)"
  else
    echo "$name: no line \"$expect\", see $log ($took)"
  fi
  return 1
}

command=("$@")
total=0
failed=0

# One tile
bench "one tile" "$out/sim.log" "" +tiles=1 || failed=$((failed + 1))
tile_cycles=$cycles

# Short core resets
count=0
for reset in $resets; do
  IFS=: read -r at length segment <<< "$reset"
  count=$((count + 1))
  bench "$length-cycle reset at $at" "$out/reset_$at.log" \
    "core reset from $at to $((at + length - 1)), in segment $segment" \
    +tiles=2 "+reset_at=$at" "+reset_len=$length" || failed=$((failed + 1))
done

took="$((total / 10)).$((total % 10)) s"
if [ "$failed" -ne 0 ]; then
  echo "ENGINE BENCH FAIL: $failed of $((count + 1)) runs failed ($took)"
  exit 1
fi
echo "ENGINE BENCH PASS: seed $seed, one tile in $tile_cycles cycles, $count short core resets ($took)"
exit 0
