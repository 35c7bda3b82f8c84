#!/usr/bin/env bash
# Proofs of the surviving control mutants
# PROOF_SOLVER and PROOF_TIMEOUT put every task on one solver or time-out
# (formal/set_solver.sh); unset, the configuration runs as committed.

set -uo pipefail

if [ $# -ne 4 ] || { [ "$1" != prove ] && [ "$1" != selftest ]; }; then
  echo "usage: $0 prove|selftest repeat|collector|store_port RTL_FOLDER WORK_FOLDER" >&2
  exit 2
fi
mode=$1
name=$2
rtl=$3
work=$4
formal=$(cd "$(dirname "$0")" && pwd)
cell="$formal/../tb/cells/ICGx1_ASAP7_75t_R.v"

# Name each proof's sources, claims, selftest patch and cover
case "$name" in
  repeat)
    sources="common/vix_pkg.sv common/vix_sync.sv common/vix_clock_gate.sv unit/vix_job_control.sv unit/vix_corank_search.sv"
    files="repeat_flag.sby vix_repeat_env.sv vix_formal_clock.v vix_formal_clock_stub.sv"
    job=repeat_flag
    claims="repeat_in_index"
    patch=repeat_restart.patch
    cover=flags_differ
    ;;
  collector)
    sources="common/vix_pkg.sv common/vix_sync.sv common/vix_clock_gate.sv unit/vix_job_control.sv unit/vix_segment_writer.sv unit/vix_lane_port.sv unit/vix_count_collector.sv tile/vix_tile_control.sv"
    files="collector_reset.sby vix_collector_env.sv vix_formal_clock.v vix_formal_clock_stub.sv"
    job=collector_reset
    claims="same_all_done same_count_when_done"
    patch=lane_done_kept.patch
    cover=flags_apart
    ;;
  store_port)
    sources="common/vix_pkg.sv common/vix_clock_gate.sv tile/vix_tile_store.sv"
    files="store_port_reset.sby vix_store_port_env.sv vix_formal_clock.v vix_formal_clock_stub.sv"
    job=store_port_reset
    claims="same_beat"
    patch=store_valid_kept.patch
    cover=data_differ
    ;;
  *)
    echo "formal: could not run, no proof named $name"
    exit 2
    ;;
esac

# Stage the sources beside the job
rm -rf "$work"
mkdir -p "$work/src"
for file in $sources; do
  if ! cp "$rtl/$file" "$work/src/"; then
    echo "formal: could not run, $rtl/$file is missing"
    exit 1
  fi
done
if ! cp "$cell" "$work/src/"; then
  echo "formal: could not run, the clock gate model $cell is missing"
  exit 1
fi
for file in $files; do
  cp "$formal/$file" "$work/src/"
done
"$formal/set_solver.sh" "$work/src/$job.sby" || exit 1

# Break the property that the claim rests on in the selftest
if [ "$mode" = selftest ]; then
  if ! patch -d "$work/src" -p1 --quiet --no-backup-if-mismatch < "$formal/$patch"; then
    echo "formal: could not run, $patch does not apply"
    exit 1
  fi
  echo "formal: selftest, $patch applied to the staged sources"
fi

# Run one task of the job and give its status
run_task() {
  local task=$1
  local log=$work/$task.log
  local start seconds code status
  echo "formal: $name, $task task in $work/${job}_$task"
  start=$(date +%s)
  (cd "$work/src" && sby -f -d "../${job}_$task" "$job.sby" "$task") > "$log" 2>&1
  code=$?
  seconds=$(( $(date +%s) - start ))
  status=$(awk 'NR == 1 { print $1 }' "$work/${job}_$task/status" 2>/dev/null)
  status=${status:-NONE}
  echo "formal: $task ended with $status (exit code $code) after $seconds s, log in $log"
  grep -E "failed assertion|reached cover|Reached TIMEOUT|ERROR" "$log" | head -n 20
  task_status=$status
  task_code=$code
}

# Require every claim in the model
check_claims() {
  local task=$1
  local model=$work/${job}_$task/model/design_smt2.smt2
  if [ ! -s "$model" ]; then
    echo "formal: could not run, sby wrote no model for the $task task"
    return 1
  fi
  for claim in $claims; do
    if ! grep -Eq "yosys-smt2-assert [0-9]+ $claim\$" "$model"; then
      echo "formal: could not run, $claim is not in the $task model"
      return 1
    fi
  done
}

if [ "$mode" = selftest ]; then
  run_task selftest
  check_claims selftest || exit 1
  failed=$(sed -nE 's/.*failed assertion [^ ]*\.([a-z_]+) .*/\1/p' "$work/selftest.log" | sort -u | tr '\n' ' ' | sed 's/ $//')
  if [ "$task_status" = FAIL ] && [ -n "$failed" ]; then
    for claim in $failed; do
      case " $claims " in
        *" $claim "*) ;;
        *)
          echo "formal: selftest FAIL, $claim failed, which is not one of the claims ($claims)"
          exit 1
          ;;
      esac
    done
    echo "formal: selftest PASS, the patched copy fails $failed"
    exit 0
  fi
  echo "formal: selftest FAIL, the patched copy ended with $task_status instead of a failed claim"
  exit 1
fi

# Prove the claims, then reach the state in which the mutant differs
run_task prove
check_claims prove || exit 1
prove_status=$task_status
prove_code=$task_code
run_task cover
if ! grep -q "reached cover statement .*$cover" "$work/cover.log"; then
  echo "formal: FAIL, the cover task did not reach $cover, so the claim may hold vacuously"
  exit 1
fi
if [ "$prove_status" = PASS ] && [ "$prove_code" -eq 0 ] && grep -q "successful proof by k-induction" "$work/prove.log"; then
  echo "formal: PASS, proved $claims and reached $cover"
  exit 0
fi
echo "formal: FAIL, the proof ended with $prove_status"
exit 1
