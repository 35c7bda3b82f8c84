#!/usr/bin/env bash
# Testbench runs

set -u

usage() {
  echo "usage: tb/run_bench.sh [verilator|sim|all|cases|check-cases|list] [RUN ...]"
  echo "RUN selects runs by name, for example test=virus"
  echo "BENCH_SIMULATOR names the simulator command, called as COMMAND FILE_LIST TOP PLUSARGS..."
}

cd "$(dirname "$0")/.."
action="${1:-all}"
shift || true
selected=("$@")

build="${BENCH_BUILD:-build/bench}"
jobs="${BENCH_JOBS:-4}"
build_jobs="${BENCH_BUILD_JOBS:-4}"
seed="${BENCH_SEED:-1}"
period_ns="${BENCH_PERIOD_NS:-1.25}"
python="${PYTHON:-python3}"

runs=(
  "+test=sustained"
  "+test=virus"
  "+test=directed"
  "+test=random +seed=1"
  "+test=random +seed=8"
  "+test=backpressure +seed=2"
  "+test=probe +seed=3"
  "+test=registers +seed=4"
  "+test=core_reset +seed=5"
  "+test=reg_reset +seed=6"
  "+test=handshake +seed=7"
  "+test=ignored +seed=9"
)

run_name() {
  echo "$1" | sed -e 's/^+//' -e 's/ +/,/g'
}

wanted() {
  local name="$1"
  [ ${#selected[@]} -eq 0 ] && return 0
  for pick in "${selected[@]}"; do
    case "$name" in
      *"$pick"*) return 0 ;;
    esac
  done
  return 1
}

source_files() {
  echo rtl/common/vix_pkg.sv
  ls rtl/common/*.sv | grep -v vix_pkg.sv
  ls rtl/tile/*.sv rtl/unit/*.sv
  ls tb/cells/*.v
  ls tb/*.sv
}

# Judge a log: the last line before the simulator's own closing lines must be BENCH PASS
judge() {
  local log="$1"
  local status="$2"
  local last
  last=$(grep -v -e '^- ' -e '^$' "$log" | tail -n 1)
  if [ "$status" -ne 0 ]; then
    return 1
  fi
  if grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
    return 1
  fi
  [ "$last" = "BENCH PASS" ]
}

passed=0
failed=0
results=()

record() {
  local tool="$1" name="$2" ok="$3" seconds="$4" log="$5"
  if [ "$ok" -eq 1 ]; then
    passed=$((passed + 1))
    results+=("$(printf '%-10s %-28s PASS %6ss' "$tool" "$name" "$seconds")")
  else
    failed=$((failed + 1))
    results+=("$(printf '%-10s %-28s FAIL %6ss  %s' "$tool" "$name" "$seconds" "$log")")
  fi
  echo "${results[-1]}"
}

# Run one entry of the table with the given command prefix
run_one() {
  local tool="$1" plusargs="$2"
  shift 2
  local name log start status seconds
  name=$(run_name "$plusargs")
  log="$build/$tool/$(echo "$name" | tr '=,' '__').log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$@" $plusargs "+period_ns=$period_ns" >"$log" 2>&1
  status=$?
  seconds=$(awk -v a="$start" -v b="$(date +%s.%N)" 'BEGIN { printf "%.1f", b - a }')
  echo "$name $status $seconds $log" >"$log.result"
}

collect() {
  local tool="$1"
  local plusargs name log status seconds
  for plusargs in "${runs[@]}"; do
    name=$(run_name "$plusargs")
    wanted "$name" || continue
    log="$build/$tool/$(echo "$name" | tr '=,' '__').log"
    if [ ! -f "$log.result" ]; then
      record "$tool" "$name" 0 0 "$log (no result)"
      continue
    fi
    read -r _ status seconds _ <"$log.result"
    if judge "$log" "$status"; then
      record "$tool" "$name" 1 "$seconds" "$log"
    else
      record "$tool" "$name" 0 "$seconds" "$log"
      grep -m 5 -e 'ERROR' -e '%Error' "$log" | sed 's/^/    /'
    fi
    grep '^FIGURE' "$log" | grep -v 'FIGURE cycles' | sed 's/^/    /'
  done
}

# Start runs in parallel, at most $jobs at a time
run_table() {
  local tool="$1"
  shift
  local plusargs name
  for plusargs in "${runs[@]}"; do
    name=$(run_name "$plusargs")
    wanted "$name" || continue
    rm -f "$build/$tool/$(echo "$name" | tr '=,' '__').log.result"
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
      sleep 0.2
    done
    echo "$tool: starting $name"
    run_one "$tool" "$plusargs" "$@" &
  done
  wait
}

verilator_runs() {
  local folder="$build/verilator"
  mkdir -p "$folder"
  echo "verilator: building in $folder"
  # shellcheck disable=SC2046
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-TIMESCALEMOD \
      --x-initial unique -j "$build_jobs" --build-jobs "$build_jobs" --top-module vix_unit_tb \
      -Mdir "$folder/obj" $(source_files) >"$folder/build.log" 2>&1; then
    echo "verilator: build failed, see $folder/build.log"
    grep -m 10 '%Error' "$folder/build.log"
    failed=$((failed + 1))
    return
  fi
  run_table verilator "$folder/obj/Vvix_unit_tb" +verilator+rand+reset+2 "+verilator+seed+$seed"
  collect verilator
  rejects_faulty_cases verilator "$folder/obj/Vvix_unit_tb"
}

# The bench must fail on a case file whose expected results are wrong
rejects_faulty_cases() {
  local tool="$1"
  shift
  local log="$build/$tool/faulty_cases.log"
  echo "$tool: running test=directed on tests/cases/bad/directed.hex, which must fail"
  "$@" +test=directed +cases=tests/cases/bad/directed.hex "+period_ns=$period_ns" >"$log" 2>&1
  if grep -q 'BENCH FAIL' "$log" && ! grep -q 'BENCH PASS' "$log"; then
    record "$tool" "faulty cases rejected" 1 0 "$log"
  else
    record "$tool" "faulty cases rejected" 0 0 "$log"
  fi
}

# The simulator's own command and options come from the tool settings
sim_runs() {
  local folder="$build/sim"
  if [ -z "${BENCH_SIMULATOR:-}" ]; then
    echo "sim: BENCH_SIMULATOR is not set, so the simulator runs cannot start"
    failed=$((failed + 1))
    return
  fi
  mkdir -p "$folder"
  source_files >"$folder/files.f"
  echo "sim: compiling and running from $folder/files.f"
  # shellcheck disable=SC2086
  run_table sim $BENCH_SIMULATOR "$folder/files.f" vix_unit_tb
  collect sim
  # shellcheck disable=SC2086
  rejects_faulty_cases sim $BENCH_SIMULATOR "$folder/files.f" vix_unit_tb
}

case "$action" in
  verilator)
    verilator_runs
    ;;
  sim)
    sim_runs
    ;;
  all)
    verilator_runs
    sim_runs
    ;;
  cases)
    "$python" model/vix_model.py generate tests/cases
    exit $?
    ;;
  check-cases)
    "$python" model/vix_model.py check tests/cases/directed.hex || { echo "0 passed, 1 failed"; exit 1; }
    echo "checking that the model rejects tests/cases/bad/directed.hex"
    if "$python" model/vix_model.py check tests/cases/bad/directed.hex; then
      echo "the model accepted a faulty case file"
      echo "1 passed, 1 failed"
      exit 1
    fi
    echo "2 passed, 0 failed"
    exit 0
    ;;
  list)
    for plusargs in "${runs[@]}"; do
      echo "$plusargs"
    done
    exit 0
    ;;
  *)
    usage
    exit 2
    ;;
esac

echo
printf '%s\n' "${results[@]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
