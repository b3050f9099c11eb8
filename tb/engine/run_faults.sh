#!/usr/bin/env bash
# ==============================================================================
# run_faults.sh
# Engine bench on every fault of mutate.py
# ==============================================================================

# Usage: run_faults.sh OUT SEED SIMULATOR_TEMPLATE
# SIMULATOR_TEMPLATE is the --sim of mutate.py, with {files}, {case} and
# {args}. The run passes only when mutate.py exits 0 within the time limit
# and reports every fault of its table caught, so a fault left out or a
# table that no longer loads fails.
set -u

out=$1
seed=$2
template=$3
here=$(dirname "$0")
limit=${ENGINE_TIME_LIMIT:-900}

# Case
mkdir -p "$out"
rm -rf "$out/case" "$out/work"
if ! python3 "$here/make_case.py" "$out/case" --seed "$seed" > "$out/case.log" 2>&1; then
  tail -n 5 "$out/case.log"
  echo "ENGINE FAULTS FAIL: the case of seed $seed was not written, see $out/case.log"
  exit 1
fi

expected=$(cd "$here" && python3 -c "import mutate; print(len(mutate.MUTATIONS))" 2>&1)
if ! [[ "$expected" =~ ^[0-9]+$ ]] || [ "$expected" -eq 0 ]; then
  echo "ENGINE FAULTS FAIL: no faults read from mutate.py ($expected)"
  exit 1
fi

# Faults
log=$out/faults.log
start=$(date +%s)
timeout -k 10 "$limit" python3 "$here/mutate.py" "$out/work" --case "$out/case" --sim "$template" \
  > "$log" 2>&1
status=$?
took="$(($(date +%s) - start)) s"

cat "$log"
count=$(grep -E '^[0-9]+ of [0-9]+ faults caught$' "$log" | tail -n 1)
caught=${count%% of *}
tried=$(echo "$count" | sed -n -E 's/^[0-9]+ of ([0-9]+) .*/\1/p')

if [ "$status" -eq 0 ] && [ -n "$count" ] && [ "$caught" -eq "$expected" ] && [ "$tried" -eq "$expected" ]; then
  echo "ENGINE FAULTS PASS: $caught of $expected caught ($took)"
  exit 0
fi

if [ "$status" -eq 124 ] || [ "$status" -eq 137 ]; then
  echo "ENGINE FAULTS FAIL: no count within $limit s, see $log"
elif [ -z "$count" ]; then
  echo "ENGINE FAULTS FAIL: mutate.py exited with $status and no count, see $log"
else
  echo "ENGINE FAULTS FAIL: $caught of $expected caught, $tried tried, see $log ($took)"
fi
exit 1
