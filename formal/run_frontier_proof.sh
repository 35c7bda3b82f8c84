#!/usr/bin/env bash
# Frontier step proof
# PROOF_SOLVER and PROOF_TIMEOUT put every task on one solver or time-out
# (formal/set_solver.sh); unset, the configuration runs as committed.
# The selftest runs two broken copies, each of which must fail, and only on
# the properties listed for it: the diagonal compares used slot by slot, and
# retire vectors cut to prefixes one list at a time.

set -uo pipefail

if [ $# -ne 3 ] || { [ "$1" != prove ] && [ "$1" != selftest ]; }; then
  echo "usage: $0 prove|selftest RTL_FOLDER WORK_FOLDER" >&2
  exit 2
fi
mode=$1
rtl=$2
work=$3
formal=$(cd "$(dirname "$0")" && pwd)
job=frontier_step
properties="select_a_onehot select_b_onehot select_a_present select_b_present step_width stall_none progress sorted_unchanged"
covers="cover_unsorted_both cover_unsorted_b_only cover_sorted_full"
cases=(
  "frontier_diagonal_unchained.patch select_a_onehot select_b_onehot select_a_present select_b_present step_width progress"
  "frontier_retire_prefix.patch progress"
)

# Stage the sources in a folder, with a patch if one is given
stage() {
  local folder=$1 patch=${2:-}
  local file
  rm -rf "$folder"
  mkdir -p "$folder/src"
  for file in common/vix_pkg.sv tile/vix_tile_thermometer.sv tile/vix_tile_frontier.sv; do
    if ! cp "$rtl/$file" "$folder/src/"; then
      echo "formal: could not run, $rtl/$file is missing"
      return 1
    fi
  done
  cp "$formal/$job.sby" "$formal/vix_tile_frontier_props.sv" "$folder/src/"
  "$formal/set_solver.sh" "$folder/src/$job.sby" || return 1
  if [ -n "$patch" ]; then
    if ! patch -d "$folder/src" -p1 --quiet --no-backup-if-mismatch < "$formal/$patch"; then
      echo "formal: could not run, $patch does not apply"
      return 1
    fi
    echo "formal: selftest, $patch applied to the staged frontier step"
  fi
}

# Run one task and give its status
run_task() {
  local folder=$1 task=$2
  local log=$folder/$task.log
  local start seconds
  echo "formal: $mode, $task task of the frontier step in $folder/${job}_$task"
  start=$(date +%s)
  (cd "$folder/src" && sby -f -d "../${job}_$task" "$job.sby" "$task") > "$log" 2>&1
  task_code=$?
  seconds=$(( $(date +%s) - start ))
  task_status=$(awk 'NR == 1 { print $1 }' "$folder/${job}_$task/status" 2>/dev/null)
  task_status=${task_status:-NONE}
  echo "formal: $task ended with $task_status (exit code $task_code) after $seconds s, log in $log"
  grep -E "failed assertion|Reached TIMEOUT|ERROR" "$log" | head -n 20
}

# Require every property in the model
check_properties() {
  local model=$1/${job}_prove/model/design_smt2.smt2
  local name
  if [ ! -s "$model" ]; then
    echo "formal: could not run, sby wrote no model"
    return 1
  fi
  for name in $properties; do
    if ! grep -Eq "yosys-smt2-assert [0-9]+ u_props\.$name\$" "$model"; then
      echo "formal: could not run, $name is not in the model"
      return 1
    fi
  done
}

# Require each broken copy to fail, on its listed properties alone
if [ "$mode" = selftest ]; then
  failures=0
  for entry in "${cases[@]}"; do
    read -r patch expected <<< "$entry"
    folder=$work/${patch%.patch}
    if ! stage "$folder" "$patch"; then
      failures=$((failures + 1))
      continue
    fi
    run_task "$folder" prove
    if ! check_properties "$folder"; then
      failures=$((failures + 1))
      continue
    fi
    failed=$(sed -nE 's/.*failed assertion .*u_props\.([a-z_]+) .*/\1/p' "$folder/${job}_prove/FAIL" 2>/dev/null | sort -u | tr '\n' ' ')
    unexpected=""
    for name in $failed; do
      case " $expected " in
        *" $name "*) ;;
        *) unexpected="$unexpected $name" ;;
      esac
    done
    if [ "$task_status" = FAIL ] && [ -n "$failed" ] && [ -z "$unexpected" ]; then
      echo "formal: selftest case $patch fails ${failed% } as expected"
      continue
    fi
    case "$task_status" in
      FAIL) echo "formal: selftest FAIL, $patch failed on ${failed:-no named property}, outside '$expected'" ;;
      PASS) echo "formal: selftest FAIL, the proof passes with $patch" ;;
      *) echo "formal: selftest could not run, the proof with $patch ended with $task_status" ;;
    esac
    failures=$((failures + 1))
  done
  if [ "$failures" -eq 0 ]; then
    echo "formal: selftest PASS, both broken steps fail as expected"
    exit 0
  fi
  exit 1
fi

# Accept only a finished induction
stage "$work" || exit 1
run_task "$work" prove
check_properties "$work" || exit 1
if [ "$task_status" != PASS ] || [ "$task_code" -ne 0 ] || ! grep -q "successful proof by k-induction" "$work/prove.log"; then
  echo "formal: FAIL, the proof ended with $task_status"
  exit 1
fi

# Reach unsorted windows that retire, so the properties hold on them
run_task "$work" cover
summary=$work/${job}_cover/$task_status
missing=""
for name in $covers; do
  grep -q "reached cover statement .*u_props\.$name " "$summary" 2>/dev/null || missing="$missing $name"
done
if [ "$task_status" != PASS ] || [ -n "$missing" ]; then
  echo "formal: FAIL, the cover task ended with $task_status and did not reach${missing:- every cover}, so a property may hold vacuously"
  exit 1
fi
echo "formal: PASS, proved $properties and reached $covers"
exit 0
