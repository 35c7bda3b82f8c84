#!/usr/bin/env bash
# Job cycle counter proof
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
properties="clear saturate increment hold_done hold_idle done_idle"
log=$work/sby.log

# Stage the sources beside the job
rm -rf "$work"
mkdir -p "$work/src"
for file in common/vix_pkg.sv common/vix_sync.sv common/vix_clock_gate.sv unit/vix_job_control.sv; do
  if ! cp "$rtl/$file" "$work/src/"; then
    echo "formal: could not run, $rtl/$file is missing"
    exit 1
  fi
done
cp "$formal/job_cycles.sby" "$formal/vix_job_control_props.sv" "$formal/kit_cells.sv" "$work/src/"
"$formal/set_solver.sh" "$work/src/job_cycles.sby" || exit 1

# Let the counter wrap to 0 in the selftest
if [ "$mode" = selftest ]; then
  if ! patch -d "$work/src" -p1 --quiet --no-backup-if-mismatch < "$formal/cycles_wrap.patch"; then
    echo "formal: could not run, cycles_wrap.patch does not apply"
    exit 1
  fi
  echo "formal: selftest, saturation removed from the staged job controller"
fi

# Run the proof
echo "formal: $mode, proving the job cycle counter in $work/job"
start=$(date +%s)
(cd "$work/src" && sby -f -d ../job job_cycles.sby) > "$log" 2>&1
code=$?
seconds=$(( $(date +%s) - start ))
status=$(awk 'NR == 1 { print $1 }' "$work/job/status" 2>/dev/null)
status=${status:-NONE}
echo "formal: sby ended with $status (exit code $code) after $seconds s, log in $log"
grep -E "failed assertion|Reached TIMEOUT|ERROR" "$log" | head -n 20

# Require every property in the model
model=$work/job/model/design_smt2.smt2
if [ ! -s "$model" ]; then
  echo "formal: could not run, sby wrote no model"
  exit 1
fi
for name in $properties; do
  if ! grep -Eq "yosys-smt2-assert [0-9]+ u_props\.$name\$" "$model"; then
    echo "formal: could not run, $name is not in the model"
    exit 1
  fi
done

# Require a counterexample on saturation alone in the selftest
if [ "$mode" = selftest ]; then
  failed=$(sed -nE 's/.*failed assertion .*u_props\.([a-z_]+) .*/\1/p' "$log" | sort -u | tr '\n' ' ')
  case "$status" in
    FAIL)
      if [ "$failed" = "saturate " ]; then
        echo "formal: selftest PASS, the wrapping counter fails saturate as expected"
        exit 0
      fi
      echo "formal: selftest FAIL, the proof failed on ${failed:-no named property} instead of saturate alone"
      ;;
    PASS)
      echo "formal: selftest FAIL, the proof passes on a wrapping counter"
      ;;
    *)
      echo "formal: selftest could not run, the proof ended with $status"
      ;;
  esac
  exit 1
fi

# Accept only a finished induction
if [ "$status" = PASS ] && [ $code -eq 0 ] && grep -q "successful proof by k-induction" "$log"; then
  echo "formal: PASS, proved $properties"
  exit 0
fi
echo "formal: FAIL, the proof ended with $status"
exit 1
