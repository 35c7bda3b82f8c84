#!/usr/bin/env bash
# Probe arbiter service rule proof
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
job=probe_arbiter
searchers=7
bound=$((searchers - 1))
patches="arbiter_pointer_first_issue_stuck.patch arbiter_pointer_second_issue_inverted.patch arbiter_pick_at_or_above_last.patch"

rm -rf "$work"
mkdir -p "$work"

# Stage the sources in a folder of their own, with an optional patch
stage() {
  local folder=$1
  local patch_file=${2:-}
  local file
  mkdir -p "$folder"
  for file in common/vix_pkg.sv unit/vix_probe_arbiter.sv; do
    if ! cp "$rtl/$file" "$folder/"; then
      echo "formal: could not run, $rtl/$file is missing"
      return 1
    fi
  done
  cp "$formal/$job.sby" "$formal/vix_probe_arbiter_props.sv" "$folder/"
  "$formal/set_solver.sh" "$folder/$job.sby" || return 1
  if [ -n "$patch_file" ]; then
    if ! patch -d "$folder" -p1 --quiet --no-backup-if-mismatch < "$formal/$patch_file"; then
      echo "formal: could not run, $patch_file does not apply"
      return 1
    fi
    echo "formal: $patch_file applied to the staged arbiter"
  fi
}

# Run one task from a staged folder and give its status
run_task() {
  local folder=$1
  local task=$2
  local log
  log=$(dirname "$folder")/$task.log
  local start seconds
  start=$(date +%s)
  (cd "$folder" && sby -f -d "../$task" "$job.sby" "$task") > "$log" 2>&1
  task_code=$?
  seconds=$(( $(date +%s) - start ))
  task_log=$log
  task_dir=$(dirname "$folder")/$task
  task_status=$(awk 'NR == 1 { print $1 }' "$task_dir/status" 2>/dev/null)
  task_status=${task_status:-NONE}
  echo "formal: $task ended with $task_status (exit code $task_code) after $seconds s, log in $log"
  grep -E "Reached TIMEOUT|ERROR" "$log" | head -n 10
}

# Require each named property in a task's model
require_properties() {
  local model=$task_dir/model/design_smt2.smt2
  local kind=$1
  shift
  local name w
  if [ ! -s "$model" ]; then
    echo "formal: could not run, sby wrote no model in $task_dir"
    return 1
  fi
  for name in "$@"; do
    for ((w = 0; w < searchers; w++)); do
      if ! grep -Fq "yosys-smt2-$kind " "$model" || ! grep -Eq "yosys-smt2-$kind [0-9]+ u_props\.g_searcher\[$w\]\.$name\$" "$model"; then
        echo "formal: could not run, $kind $name of searcher $w is not in the model"
        return 1
      fi
    done
  done
}

# Give the failed assertion and its step, and require a trace with a reset
# FROM is "start" where the trace must start in reset, else "before" where a
# reset must come before the failing step. Sets failed_name and failed_step.
read_failure() {
  local from=$1
  local trace=$task_dir/engine_0/trace.vcd
  local line reset_steps first_reset
  line=$(grep -E "summary: +failed assertion " "$task_log" | head -n 1)
  failed_name=$(sed -nE 's/.*u_props\.(g_searcher\[[0-9]+\]\.)?([a-z_]+) at .*/\2/p' <<< "$line")
  failed_step=$(sed -nE 's/.* step ([0-9]+)$/\1/p' <<< "$line")
  if [ -z "$failed_name" ] || [ -z "$failed_step" ] || [ ! -s "$trace" ]; then
    echo "formal: no failed assertion with a step and a trace in $task_log"
    return 1
  fi
  # The steps with rst_n low, read from the trace's top scope, where each
  # step spans ten time units
  reset_steps=$(awk '
    /^\$scope/ { depth++ }
    /^\$upscope/ { depth-- }
    depth == 1 && /^\$var/ && $5 == "rst_n" { code = $4 }
    /^#/ { if (started && time % 10 == 0 && value == "0") print time / 10; time = substr($0, 2) + 0; started = 1; next }
    code != "" && ($0 == "0" code || $0 == "b0 " code) { value = "0" }
    code != "" && ($0 == "1" code || $0 == "b1 " code) { value = "1" }
    END { if (started && time % 10 == 0 && value == "0") print time / 10 }
  ' "$trace")
  first_reset=$(head -n 1 <<< "$reset_steps")
  echo "formal: failed $(sed -nE 's/.*u_props\.([^ ]+) at .*/\1/p' <<< "$line") at step $failed_step, rst_n low at step(s) $(tr '\n' ' ' <<< "$reset_steps")trace $trace"
  if [ -z "$first_reset" ]; then
    echo "formal: the trace holds no cycle with rst_n low"
    return 1
  fi
  if [ "$from" = start ] && [ "$first_reset" -ne 0 ]; then
    echo "formal: the trace does not start with rst_n low"
    return 1
  fi
  if [ "$first_reset" -ge "$failed_step" ]; then
    echo "formal: the trace's first reset is not before the failing step"
    return 1
  fi
}

failures=0
fail() {
  echo "formal: FAIL, $*"
  failures=$((failures + 1))
}

if [ "$mode" = prove ]; then
  stage "$work/src" || exit 1

  # The rule and its invariant, by induction
  run_task "$work/src" prove
  require_properties assert bound ahead_in_bound || exit 1
  for name in last_in_range owner_in_range; do
    if ! grep -Eq "yosys-smt2-assert [0-9]+ u_props\.$name\$" "$task_dir/model/design_smt2.smt2"; then
      echo "formal: could not run, assert $name is not in the model"
      exit 1
    fi
  done
  if [ "$task_status" = PASS ] && [ "$task_code" -eq 0 ] && grep -q "successful proof by k-induction" "$task_log"; then
    steps=$(grep -E "engine_0.induction: .*Trying induction in step" "$task_log" | wc -l)
    echo "formal: PASS, the bound of $bound pairs proved by k-induction, closed after $steps induction steps"
  else
    fail "the proof ended with $task_status"
  fi

  # Every searcher reaches the bound from reset
  run_task "$work/src" cover
  require_properties cover reach || exit 1
  summary=$task_dir/$task_status
  for ((w = 0; w < searchers; w++)); do
    step=$(sed -nE "s/.*reached cover statement .*u_props\.g_searcher\[$w\]\.reach at .* step ([0-9]+)$/\1/p" "$summary" 2>/dev/null | head -n 1)
    if [ "$task_status" != PASS ] || [ -z "$step" ]; then
      fail "the cover did not reach searcher $w waiting behind $bound pairs"
    else
      echo "formal: searcher $w waits behind $bound pairs to others at step $step, a trace of $((step + 1)) steps from reset"
    fi
  done

  # The bound one lower fails, with a trace
  run_task "$work/src" tight
  if [ "$task_status" = FAIL ] && read_failure start && [ "$failed_name" = bound ]; then
    echo "formal: PASS, the bound of $((bound - 1)) fails at step $failed_step, so $bound is the tight bound"
  else
    fail "the run on the bound of $((bound - 1)) ended with $task_status and no failure of the rule with a trace from reset"
  fi

  if [ "$failures" -ne 0 ]; then
    echo "formal: FAIL, $failures of the proof, cover and tightness runs failed"
    exit 1
  fi
  echo "formal: PASS, proved the bound, reached it for every searcher and failed it one lower"
  exit 0
fi

# Each broken copy fails the proof and the rule alone
for patch_file in $patches; do
  name=$(basename "$patch_file" .patch)
  stage "$work/$name/src" "$patch_file" || exit 1
  run_task "$work/$name/src" prove
  if [ "$task_status" = FAIL ] && read_failure before; then
    echo "formal: the proof fails on $name at step $failed_step on $failed_name"
  else
    fail "the proof ended with $task_status on $name"
  fi
  run_task "$work/$name/src" rule
  if [ "$task_status" = FAIL ] && read_failure start && [ "$failed_name" = bound ]; then
    echo "formal: the rule fails on $name at step $failed_step, a trace of $((failed_step + 1)) steps from reset"
  else
    fail "the rule alone ended with $task_status on $name, with no failure of the bound and a trace from reset"
  fi
done

# The cover check fails past the bound and the tightness check at the bound
stage "$work/checks/src" || exit 1
run_task "$work/checks/src" cover_over
if [ "$task_status" = PASS ]; then
  fail "a count of $searchers pairs to others was reached"
elif [ "$task_status" = FAIL ] && grep -q "Unreached cover statement" "$task_log"; then
  echo "formal: the cover check fails as expected on a count of $searchers pairs to others"
else
  fail "the cover past the bound ended with $task_status"
fi
run_task "$work/checks/src" tight_at
if [ "$task_status" = PASS ]; then
  echo "formal: the tightness check fails as expected on the bound of $bound itself, which holds"
else
  fail "the run on the bound of $bound ended with $task_status"
fi

if [ "$failures" -ne 0 ]; then
  echo "formal: selftest FAIL, $failures of the self-test's cases were not met"
  exit 1
fi
echo "formal: selftest PASS, the proof and the rule fail on every broken copy and the cover and tightness checks fail on their bad bounds"
exit 0
