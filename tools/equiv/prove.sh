#!/usr/bin/env bash
# ==============================================================================
# prove.sh
# eqcheck proof of one netlist against the RTL
# ==============================================================================

# Usage: prove.sh LABEL WORK NETLIST
# EQUIV_EXPECT=equivalent passes only on exit 0 of eqcheck. EQUIV_EXPECT=
# different passes only on exit 1, for a netlist with a known fault.
set -uo pipefail

label=$1
work=$(realpath -m "$2") || exit 1
netlist=$3

threads=${THREADS:-4}
budget=${EQUIV_BUDGET:-600}
expect=${EQUIV_EXPECT:-equivalent}

fail() {
  echo "EQUIV FAIL: $label, $*"
  exit 1
}

case "$work" in
  */equiv/*) ;;
  *) fail "the work folder $work is not under an equiv folder" ;;
esac

for file in "$netlist" "$EQUIV_JOB" "$EQUIV_STAGES/hints.lec" $RTL_FILES $EQUIV_LIBS; do
  [ -f "$file" ] || fail "missing $file"
done

# eqcheck refuses a path through a link and inputs in its working folder, so
# the proof runs in the real folder with its inputs one folder below
rm -rf "$work"
mkdir -p "$work/in"
start=$(date +%s%N)

# ------------------------------------------------------------------------------
# Reference and netlist copy
# ------------------------------------------------------------------------------

libs=()
lib_args=()
for lib in $EQUIV_LIBS; do
  libs+=("$(realpath "$lib")")
  lib_args+=(--lib "$(realpath "$lib")")
done
remove_args=()
for port in $EQUIV_REMOVE_PORTS; do
  remove_args+=(--remove-port "$port")
done

gatesyn ref --top "$DESIGN_TOP" --threads "$threads" "${lib_args[@]}" "${remove_args[@]}" \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" $RTL_FILES > "$work/ref.log" 2>&1 \
  || fail "the reference was not written, see $work/ref.log"

# A port that is not there is only a warning to the writer
if grep -q "UTIL-014.*--remove-port" "$work/ref.log"; then
  fail "$(grep -m1 "UTIL-014" "$work/ref.log")"
fi

python3 "$(dirname "$0")/remove_ports.py" "$netlist" "$work/in/net.v" $EQUIV_REMOVE_PORTS \
  > "$work/ports.log" 2>&1 || fail "$(tail -1 "$work/ports.log")"

# A change made from spare cells gives its new registers the names that the
# changed RTL's synthesis gives them, so that the stages below pair them
if [ -n "${EQUIV_RENAME:-}" ]; then
  python3 "$(dirname "$0")/rename_registers.py" "$work/in/net.v" "$EQUIV_RENAME" > "$work/rename.log" 2>&1 \
    || fail "$(tail -1 "$work/rename.log")"
fi

# Synthesis's stages guide the search. Without them the routed tile left 128
# points undecided after 300 s, against 17 s with them.
cp -r "$EQUIV_STAGES" "$work/in/stages"

# ------------------------------------------------------------------------------
# Job
# ------------------------------------------------------------------------------

{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: $DESIGN_TOP"
  echo "verilog_design2_top: $DESIGN_TOP"
  printf "liberty_files: [%s]\n" "$(printf "'%s', " "${libs[@]}" | sed 's/, $//')"
  echo "hints: ['in/stages']"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
  echo "threads: $threads"
  echo "budget_wall_s: $budget"
  cat "$EQUIV_JOB"
} > "$work/job.yaml"

# ------------------------------------------------------------------------------
# Proof
# ------------------------------------------------------------------------------

# The outer limit only catches a hang, since eqcheck keeps its own budget
cd "$work"
timeout -k 30 $((budget + 300)) eqcheck --config job.yaml > run.log 2>&1
status=$?
tenths=$(( ($(date +%s%N) - start) / 100000000 ))
took="$((tenths / 10)).$((tenths % 10)) s"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

# Only fill, decap and tap cells may be dropped from the netlist
physical=$(grep -c -E "^\s*($(echo $FILL_CELLS $TAP_CELL | tr ' ' '|'))\s" in/net.v)

summary=$(python3 - "$status" "$physical" <<'EOF'
import json
import sys

status, physical = int(sys.argv[1]), int(sys.argv[2])
try:
    report = json.load(open("report.json"))
except (OSError, ValueError):
    print("no report")
    sys.exit(1)

counted = report.get("counted", {})
dropped = counted.get("instances_dropped", [None, None])
words = [
    f"{report.get('verdict')} (exit {report.get('exit_code')})",
    f"{counted.get('outputs_compared')} outputs",
    f"{counted.get('box_pins_compared')} box pins",
    f"{(counted.get('stores') or [None, None])[1]} registers",
]
print(", ".join(str(word) for word in words))
if report.get("exit_code") != status:
    print(f"eqcheck exited {status}, the report says {report.get('exit_code')}")
    sys.exit(1)
if status == 0 and dropped != [0, physical]:
    print(f"dropped {dropped[0]} golden and {dropped[1]} netlist instances, of which {physical} are fill, decap or tap")
    sys.exit(1)
EOF
)
checked=$?

report=$work/report.json
if [ "$status" -eq 124 ] || [ "$status" -eq 137 ]; then
  fail "no answer within $((budget + 300)) s, see $work/run.log"
elif [ "$checked" -ne 0 ]; then
  fail "eqcheck exited $status, $(echo "$summary" | paste -sd ';' | sed 's/;/; /g'), see $work/run.log ($took)"
elif [ "$expect" = equivalent ] && [ "$status" -eq 0 ]; then
  echo "EQUIV PASS: $label equals the RTL, $summary ($took)"
elif [ "$expect" = different ] && [ "$status" -eq 1 ]; then
  echo "EQUIV FAULT PASS: $label was found different, $summary ($took)"
elif [ "$expect" = refused ] && [ "$status" -eq 1 ]; then
  echo "EQUIV FAULT PASS: $label was found different, $summary ($took)"
elif [ "$expect" = refused ] && [ "$status" -eq 2 ]; then
  echo "EQUIV FAULT PASS: $label was refused with no answer, which fails the proof but names no gate, $summary ($took)"
else
  fail "$summary, expected $expect, see $report ($took)"
fi
