#!/usr/bin/env bash
# Job cycle counter proof
# PROOF_SOLVER and PROOF_TIMEOUT put every task on one solver or time-out
# (formal/set_solver.sh); unset, the configuration runs as committed.
# The selftest runs two broken copies, each of which must fail on its own
# property alone: a counter that wraps (saturate), and a counter that a core
# reset clears (hold_reset).

set -uo pipefail

if [ $# -ne 3 ] || { [ "$1" != prove ] && [ "$1" != selftest ]; }; then
  echo "usage: $0 prove|selftest RTL_FOLDER WORK_FOLDER" >&2
  exit 2
fi
mode=$1
rtl=$2
work=$3
formal=$(cd "$(dirname "$0")" && pwd)
properties="clear hold_reset saturate increment hold_done hold_idle done_idle"

# Stage the sources and run the proof in one folder
# run_case FOLDER [PATCH]; sets status, code and log.
run_case() {
  local folder=$1 patch=${2:-}
  local file start seconds
  rm -rf "$folder"
  mkdir -p "$folder/src"
  log=$folder/sby.log
  status=NONE
  code=1
  for file in common/vix_pkg.sv common/vix_sync.sv common/vix_clock_gate.sv unit/vix_job_control.sv; do
    if ! cp "$rtl/$file" "$folder/src/"; then
      echo "formal: could not run, $rtl/$file is missing"
      return 1
    fi
  done
  cp "$formal/job_cycles.sby" "$formal/vix_job_control_props.sv" "$formal/kit_cells.sv" "$folder/src/"
  "$formal/set_solver.sh" "$folder/src/job_cycles.sby" || return 1
  if [ -n "$patch" ]; then
    if ! patch -d "$folder/src" -p1 --quiet --no-backup-if-mismatch < "$formal/$patch"; then
      echo "formal: could not run, $patch does not apply"
      return 1
    fi
    echo "formal: selftest, $patch applied to the staged job controller"
  fi

  echo "formal: $mode, proving the job cycle counter in $folder/job"
  start=$(date +%s)
  (cd "$folder/src" && sby -f -d ../job job_cycles.sby) > "$log" 2>&1
  code=$?
  seconds=$(( $(date +%s) - start ))
  status=$(awk 'NR == 1 { print $1 }' "$folder/job/status" 2>/dev/null)
  status=${status:-NONE}
  echo "formal: sby ended with $status (exit code $code) after $seconds s, log in $log"
  grep -E "failed assertion|Reached TIMEOUT|ERROR" "$log" | head -n 20

  # Require every property in the model
  local model=$folder/job/model/design_smt2.smt2 name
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
  return 0
}

# Require a counterexample on the expected property alone in each selftest case
if [ "$mode" = selftest ]; then
  failures=0
  for case in cycles_wrap.patch:saturate cycles_reset_clear.patch:hold_reset; do
    patch=${case%%:*}
    expected=${case##*:}
    if ! run_case "$work/${patch%.patch}" "$patch"; then
      failures=$((failures + 1))
      continue
    fi
    failed=$(sed -nE 's/.*failed assertion .*u_props\.([a-z_]+) .*/\1/p' "$log" | sort -u | tr '\n' ' ')
    case "$status" in
      FAIL)
        if [ "$failed" = "$expected " ]; then
          echo "formal: selftest case $patch fails $expected as expected"
          continue
        fi
        echo "formal: selftest FAIL, $patch failed on ${failed:-no named property} instead of $expected alone"
        ;;
      PASS)
        echo "formal: selftest FAIL, the proof passes with $patch"
        ;;
      *)
        echo "formal: selftest could not run, the proof with $patch ended with $status"
        ;;
    esac
    failures=$((failures + 1))
  done
  if [ "$failures" -eq 0 ]; then
    echo "formal: selftest PASS, both broken counters fail as expected"
    exit 0
  fi
  exit 1
fi

# Accept only a finished induction
run_case "$work" || exit 1
if [ "$status" = PASS ] && [ $code -eq 0 ] && grep -q "successful proof by k-induction" "$log"; then
  echo "formal: PASS, proved $properties"
  exit 0
fi
echo "formal: FAIL, the proof ended with $status"
exit 1
