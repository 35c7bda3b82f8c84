#!/usr/bin/env bash
# Every proof under formal/ once on Yices and once on z3
# Each proof script runs in both of its modes, prove and selftest, on each
# solver, with every task of its configuration put on that solver. The
# summary then pairs each task's verdict across the solvers and fails on a
# disagreement, an error, a time-out or an unknown.
#
#   run_solver_crosscheck.sh check|selftest RTL_FOLDER WORK_FOLDER [JOBS]
#
# The selftest shows the summary failing on a time-out, on two runs that
# disagree and on a run whose solver was not the one it is filed under.

set -uo pipefail

if [ $# -lt 3 ] || [ $# -gt 4 ] || { [ "$1" != check ] && [ "$1" != selftest ]; }; then
  echo "usage: $0 check|selftest RTL_FOLDER WORK_FOLDER [JOBS]" >&2
  exit 2
fi
mode=$1
rtl=$(cd "$2" && pwd) || exit 2
work=$3
jobs=${4:-6}
formal=$(cd "$(dirname "$0")" && pwd)
solvers="yices z3"

# Each run: its name, then the proof script and its arguments before the
# RTL folder
runs=(
  "cycles-prove run_proof.sh prove"
  "cycles-selftest run_proof.sh selftest"
  "ignored_flag-prove run_ignored_flag.sh prove"
  "ignored_flag-selftest run_ignored_flag.sh selftest"
  "repeat-prove run_mutant_proof.sh prove repeat"
  "repeat-selftest run_mutant_proof.sh selftest repeat"
  "collector-prove run_mutant_proof.sh prove collector"
  "collector-selftest run_mutant_proof.sh selftest collector"
  "store_port-prove run_mutant_proof.sh prove store_port"
  "store_port-selftest run_mutant_proof.sh selftest store_port"
  "arbiter-prove run_arbiter_proof.sh prove"
  "arbiter-selftest run_arbiter_proof.sh selftest"
  "frontier-prove run_frontier_proof.sh prove"
  "frontier-selftest run_frontier_proof.sh selftest"
)

rm -rf "$work"
mkdir -p "$work"
work=$(cd "$work" && pwd)

# One run on one solver, filed under a solver's folder: its output, exit
# code and seconds beside its folder. The run's solver is the folder's
# unless RUN_SOLVER names another, which only the selftest does.
run_one() {
  local solver=$1 name=$2 script=$3
  shift 3
  local folder=$work/$solver/$name
  local start code seconds
  mkdir -p "$work/$solver"
  start=$(date +%s)
  PROOF_SOLVER=${RUN_SOLVER:-$solver} "$formal/$script" "$@" "$rtl" "$folder" > "$folder.out" 2>&1
  code=$?
  seconds=$(( $(date +%s) - start ))
  echo "$code $seconds" > "$folder.rc"
  echo "crosscheck: $solver $name ended with exit code $code after $seconds s"
}
export -f run_one
export work rtl formal

summarize() {
  python3 "$formal/solver_crosscheck.py" "$@"
}

if [ "$mode" = check ]; then
  start=$(date +%s)
  for solver in $solvers; do
    for run in "${runs[@]}"; do
      echo "$solver $run"
    done
  done | xargs -P "$jobs" -L 1 bash -c 'run_one "$@"' _
  echo "crosscheck: all runs ended after $(( $(date +%s) - start )) s with $jobs side by side"
  names=()
  for run in "${runs[@]}"; do
    names+=("${run%% *}")
  done
  summarize "$work" "$work/crosscheck.tsv" "${names[@]}"
  exit $?
fi

# Selftest: each case must fail the summary with its own problem
failures=0
expect_failure() {
  local case_name=$1 pattern=$2 folder=$3
  shift 3
  local log=$folder/summary.log
  summarize "$folder" "$folder/crosscheck.tsv" "$@" > "$log" 2>&1
  local code=$?
  if [ $code -eq 1 ] && grep -Eq "$pattern" "$log"; then
    echo "crosscheck: selftest case $case_name fails as expected: $(grep -E "$pattern" "$log" | head -n 1 | sed 's/^crosscheck: //')"
  else
    echo "crosscheck: selftest case $case_name ended with exit code $code without '$pattern', log in $log"
    failures=$((failures + 1))
  fi
}

# A time-out: the arbiter's proof on z3 takes about 50 s, here 5 s at most
work_case=$work/timeout
(
  work=$work_case
  run_one yices arbiter-prove run_arbiter_proof.sh prove
  PROOF_TIMEOUT=5 run_one z3 arbiter-prove run_arbiter_proof.sh prove
)
expect_failure timeout "prove: ended PASS on yices and (TIMEOUT|UNKNOWN|ERROR|NONE) on z3" "$work_case" arbiter-prove

# A disagreement: the IGNORED flag's proof on Yices filed beside its
# selftest's broken copy on z3, whose task has the same name
work_case=$work/disagree
(
  work=$work_case
  run_one yices ignored_flag run_ignored_flag.sh prove
  run_one z3 ignored_flag run_ignored_flag.sh selftest
)
expect_failure disagree "ignored_flag_prove: PASS on yices against FAIL on z3" "$work_case" ignored_flag

# A run on Yices filed under z3
work_case=$work/engine
(
  work=$work_case
  run_one yices cycles run_proof.sh prove
  RUN_SOLVER=yices run_one z3 cycles run_proof.sh prove
)
expect_failure engine "ran on 'smtbmc yices', not smtbmc z3" "$work_case" cycles

if [ $failures -ne 0 ]; then
  echo "crosscheck: selftest FAIL, $failures of 3 cases did not fail the summary"
  exit 1
fi
echo "crosscheck: selftest PASS, the summary fails on a time-out, a disagreement and a run on another solver"
exit 0
