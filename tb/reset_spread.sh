#!/usr/bin/env bash
# Reset runs with late reset synchronizers

set -u

usage() {
  echo "usage: tb/reset_spread.sh [sweep|selftest|list]"
  echo "BENCH_SIMULATOR names the simulator command, called as COMMAND FILE_LIST TOP PLUSARGS..."
}

cd "$(dirname "$0")/.."
action="${1:-sweep}"

build="${SPREAD_BUILD:-build/reset_spread}"
export BENCH_BUILD="$build"
jobs="${BENCH_JOBS:-3}"
period_ns="${BENCH_PERIOD_NS:-1.25}"
model=tb/models/vix_reset_sync_spread.sv

tests=(
  "+test=core_reset +seed=5"
  "+test=reg_reset +seed=6"
  "+test=handshake +seed=7"
  "+test=ignored +seed=9"
)

# Selections: name, instances late on assertion, instances late on release.
# Bits 0 to 7 are the tiles, bit 8 the top's core synchronizer and bit 9 its
# register synchronizer.
selections=(
  "none 000 000"
  "tile0 001 001"
  "tile1 002 002"
  "tile2 004 004"
  "tile3 008 008"
  "tile4 010 010"
  "tile5 020 020"
  "tile6 040 040"
  "tile7 080 080"
  "core 100 100"
  "register 200 200"
  "even_assert_odd_release 155 2aa"
  "odd_assert_even_release 2aa 155"
  "all 3ff 3ff"
  "all_but_tile0 3fe 3fe"
  "all_but_tile7 37f 37f"
  "all_but_core 2ff 2ff"
  "all_but_register 1ff 1ff"
)

# List the design with the model in place of the synchronizer
source_files() {
  echo rtl/common/vix_pkg.sv
  ls rtl/common/*.sv | grep -v -e vix_pkg.sv -e vix_reset_sync.sv
  echo "$model"
  ls rtl/tile/*.sv rtl/unit/*.sv
  ls tb/cells/*.v
  ls tb/*.sv
}

# Pass a log whose last line before the simulator's closing lines is BENCH PASS
judge() {
  local log="$1"
  local status="$2"
  local last
  last=$(grep -v -e '^- ' -e '^$' "$log" | tail -n 1)
  [ "$status" -eq 0 ] || return 1
  grep -q -e 'BENCH FAIL' -e '%Error' -e 'RESET SPREAD ERROR' "$log" && return 1
  [ "$last" = "BENCH PASS" ]
}

run_name() {
  echo "$1" | sed -e 's/^+//' -e 's/ +/,/g' -e 's/=/_/g'
}

# Run one test under one selection
run_one() {
  local log="$1" plusargs="$2" late_assert="$3" late_release="$4" cycles="$5"
  local status
  # shellcheck disable=SC2086
  $BENCH_SIMULATOR "$build/files.f" vix_unit_tb $plusargs "+reset_late_assert=$late_assert" \
    "+reset_late_release=$late_release" "+reset_late_cycles=$cycles" "+period_ns=$period_ns" >"$log" 2>&1
  status=$?
  echo "$status" >"$log.status"
}

prepare() {
  if [ -z "${BENCH_SIMULATOR:-}" ]; then
    echo "BENCH_SIMULATOR is not set, so the runs cannot start"
    exit 1
  fi
  mkdir -p "$build"
  source_files >"$build/files.f"
  echo "reset spread: compiling from $build/files.f, $model in place of rtl/common/vix_reset_sync.sv"
}

sweep() {
  local passed=0 failed=0 entry name late_assert late_release plusargs log
  local -a started=()
  prepare
  for entry in "${selections[@]}"; do
    read -r name late_assert late_release <<<"$entry"
    mkdir -p "$build/$name"
    for plusargs in "${tests[@]}"; do
      log="$build/$name/$(run_name "$plusargs").log"
      rm -f "$log.status"
      while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
        sleep 0.2
      done
      echo "reset spread: starting $name $(run_name "$plusargs")"
      run_one "$log" "$plusargs" "$late_assert" "$late_release" 1 &
      started+=("$name $log")
    done
  done
  wait

  echo
  for entry in "${started[@]}"; do
    read -r name log <<<"$entry"
    if [ -f "$log.status" ] && judge "$log" "$(cat "$log.status")"; then
      passed=$((passed + 1))
      printf '%-26s %-28s PASS\n' "$name" "$(basename "$log" .log)"
    else
      failed=$((failed + 1))
      printf '%-26s %-28s FAIL  %s\n' "$name" "$(basename "$log" .log)" "$log"
      grep -m 3 -e 'ERROR' -e '%Error' "$log" | sed 's/^/    /'
    fi
  done
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
}

# Tile 3 resolving the reset eight cycles late must fail the port checks
selftest() {
  local log="$build/selftest/core_reset.log"
  prepare
  mkdir -p "$build/selftest"
  echo "reset spread: running test=core_reset with tile 3 eight cycles late on assertion, which must fail"
  run_one "$log" "+test=core_reset +seed=5" 008 000 8
  if judge "$log" "$(cat "$log.status")"; then
    echo "the bench passed with tile 3 eight cycles late"
    echo "0 passed, 1 failed"
    exit 1
  fi
  if ! grep -q 'while the core is in reset' "$log"; then
    echo "the run failed without a port fault in reset, see $log"
    echo "0 passed, 1 failed"
    exit 1
  fi
  grep -m 3 'while the core is in reset' "$log" | sed 's/^/    /'
  echo "1 passed, 0 failed"
}

case "$action" in
  sweep)
    sweep
    ;;
  selftest)
    selftest
    ;;
  list)
    printf '%s\n' "${selections[@]}"
    ;;
  *)
    usage
    exit 2
    ;;
esac
