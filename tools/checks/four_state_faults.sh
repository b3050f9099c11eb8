#!/usr/bin/env bash
# ==============================================================================
# four_state_faults.sh
# Four-state check on RTL copies with one reset removed
# ==============================================================================

# Usage: four_state_faults.sh OUT_DIR SIMULATOR_ARGUMENTS...
# Each copy of rtl/ loses one reset, and the check must fail naming it. The
# arguments are those of the good run, without its file list.
set -u

out=$1
shift
here=$(dirname "$0")

# Name, file, sed program and the log line that must appear
faults=(
  "sequencer_state" "rtl/top/dei_sequencer.sv"
  "0,/^ *state  *<= ST_IDLE;\$/{//d}"
  "^Unknown dut\.u_engine\.u_sequencer\.state "

  "irq" "rtl/top/dei_control.sv"
  "0,/^ *irq  *<= 1'b0;\$/{//d}"
  "^Unknown irq "

  "gate_enable" "rtl/top/dei_clock_reset.sv"
  "s/ || !core_sync_n || !core_rst_n//; s/^ *|| reset_tail != 2'd0;/;/"
  "^Sequencer clock: 0 clean"
)

caught=0
total=0
for ((index = 0; index < ${#faults[@]}; index += 4)); do
  name=${faults[index]}
  file=${faults[index + 1]}
  program=${faults[index + 2]}
  pattern=${faults[index + 3]}
  total=$((total + 1))

  copy=$out/$name
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r rtl "$copy/rtl"
  sed -i -e "$program" "$copy/$file"
  if cmp -s "$file" "$copy/$file"; then
    echo "$name: the change no longer applies to $file"
    continue
  fi
  sed "s#^rtl/#$copy/rtl/#" rtl/files.f > "$copy/files.f"

  if "$here/expect_fail.sh" "$name" "$pattern" "$copy/check.log" \
       "$here/run_sim.sh" "FOUR-STATE" "$copy/sim.log" -f "$copy/files.f" "$@"; then
    caught=$((caught + 1))
  fi
done

if [ "$caught" -eq "$total" ]; then
  echo "FOUR-STATE FAULTS PASS: all $total broken copies failed the check"
  exit 0
fi
echo "FOUR-STATE FAULTS FAIL: $caught of $total broken copies failed the check"
exit 1
