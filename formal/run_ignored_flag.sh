#!/usr/bin/env bash
# IGNORED flag proof
# PROOF_SOLVER and PROOF_TIMEOUT put every task on one solver or time-out
# (formal/set_solver.sh); unset, the configuration runs as committed.

set -uo pipefail

if [ $# -ne 3 ] || { [ "$1" != prove ] && [ "$1" != selftest ]; }; then
  echo "usage: $0 prove|selftest RTL_FOLDER WORK_FOLDER" >&2
  exit 2
fi
mode=$1
rtl=$2
work=$3
formal=$(cd "$(dirname "$0")" && pwd)
job=ignored_flag
properties="set_ignored clear_accepted clear_register_reset clear_core_reset keep_on_read keep_otherwise read_flag read_reserved read_busy read_core_reset"
covers="cover_ignored cover_held_ignored cover_accepted cover_register_reset cover_core_reset cover_read_set"
patch_file=ignored_flag_accept_clear_removed.patch
expected=clear_accepted

# Stage the sources beside the job
rm -rf "$work"
mkdir -p "$work/src"
for file in common/vix_pkg.sv common/vix_sync.sv common/vix_clock_gate.sv unit/vix_register_block.sv; do
  if ! cp "$rtl/$file" "$work/src/"; then
    echo "formal: could not run, $rtl/$file is missing"
    exit 1
  fi
done
if ! grep -q "ignored_q" "$work/src/vix_register_block.sv"; then
  echo "formal: could not run, $rtl/unit/vix_register_block.sv has no IGNORED flag register ignored_q"
  exit 1
fi
cp "$formal/$job.sby" "$formal/vix_ignored_flag_props.sv" "$formal/kit_cells.sv" "$work/src/"
"$formal/set_solver.sh" "$work/src/$job.sby" || exit 1

# Drop the clear on an accepted start in the selftest
if [ "$mode" = selftest ]; then
  if ! patch -d "$work/src" -p1 --quiet --no-backup-if-mismatch < "$formal/$patch_file"; then
    echo "formal: could not run, $patch_file does not apply"
    exit 1
  fi
  echo "formal: selftest, $patch_file applied to the staged register block"
fi

# Run one task of the job and give its status
run_task() {
  local task=$1
  local log=$work/$task.log
  local start seconds
  echo "formal: $mode, $task task of the IGNORED flag in $work/${job}_$task"
  start=$(date +%s)
  (cd "$work/src" && sby -f -d "../${job}_$task" "$job.sby" "$task") > "$log" 2>&1
  task_code=$?
  seconds=$(( $(date +%s) - start ))
  task_status=$(awk 'NR == 1 { print $1 }' "$work/${job}_$task/status" 2>/dev/null)
  task_status=${task_status:-NONE}
  echo "formal: $task ended with $task_status (exit code $task_code) after $seconds s, log in $log"
  grep -E "failed assertion|Reached TIMEOUT|ERROR" "$log" | head -n 20
}

# Require every property in the model
check_properties() {
  local model=$work/${job}_prove/model/design_smt2.smt2
  if [ ! -s "$model" ]; then
    echo "formal: could not run, sby wrote no model"
    return 1
  fi
  for name in $properties; do
    if ! grep -Eq "yosys-smt2-assert [0-9]+ u_flag_props\.$name\$" "$model"; then
      echo "formal: could not run, $name is not in the model"
      return 1
    fi
  done
}

run_task prove
check_properties || exit 1

# Require a counterexample on the accepted start's clear alone in the selftest
if [ "$mode" = selftest ]; then
  failed=$(sed -nE 's/.*failed assertion .*u_flag_props\.([a-z_]+) .*/\1/p' "$work/prove.log" | sort -u | tr '\n' ' ' | sed 's/ $//')
  case "$task_status" in
    FAIL)
      if [ "$failed" = "$expected" ]; then
        echo "formal: selftest PASS, the flag kept over an accepted start fails $expected as expected"
        exit 0
      fi
      echo "formal: selftest FAIL, the proof failed on ${failed:-no named property} instead of $expected alone"
      ;;
    PASS)
      echo "formal: selftest FAIL, the proof passes with the accepted start's clear removed"
      ;;
    *)
      echo "formal: selftest could not run, the proof ended with $task_status"
      ;;
  esac
  exit 1
fi

# Accept only a finished induction
if [ "$task_status" != PASS ] || [ "$task_code" -ne 0 ] || ! grep -q "successful proof by k-induction" "$work/prove.log"; then
  echo "formal: FAIL, the proof ended with $task_status"
  exit 1
fi

# Reach every rule from a register reset
# The summary in the log stops after five traces, so read the task's own
# summary file, which lists every one.
run_task cover
summary=$work/${job}_cover/$task_status
missing=""
for name in $covers; do
  grep -q "reached cover statement .*u_flag_props\.$name " "$summary" 2>/dev/null || missing="$missing $name"
done
if [ "$task_status" != PASS ] || [ -n "$missing" ]; then
  echo "formal: FAIL, the cover task ended with $task_status and did not reach${missing:- every cover}, so a property may hold vacuously"
  exit 1
fi
echo "formal: PASS, proved $properties and reached $covers"
exit 0
