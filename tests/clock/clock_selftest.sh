#!/usr/bin/env bash
# Bench clock edge check on the old clock start

set -u

cd "$(dirname "$0")/../.."
build="${SELFTEST_BUILD:-build/bench/clock_selftest}"

if [ -z "${BENCH_SIMULATOR:-}" ]; then
  echo "clock selftest: could not run, BENCH_SIMULATOR is not set"
  exit 1
fi

# The old start took its first half period from the declared 1.25 ns, so it
# only misplaces the edges at another period. Run it at the grade's.
period_ns=1.111
run=(+test=registers +seed=4)

file_list() {
  local root="$1"
  echo "$root/rtl/common/vix_pkg.sv"
  ls "$root"/rtl/common/*.sv | grep -v vix_pkg.sv
  ls "$root"/rtl/tile/*.sv "$root"/rtl/unit/*.sv
  ls "$root"/tb/cells/*.v
  ls "$root"/tb/*.sv
}

passed=0
failed=0
judge() {
  if [ "$1" -eq 1 ]; then
    echo "PASS $2"
    passed=$((passed + 1))
  else
    echo "FAIL $2"
    failed=$((failed + 1))
  fi
}

rm -rf "$build"
mkdir -p "$build"
build=$(cd "$build" && pwd)

# Run the same test on the bench as it is and on a copy with the old start
for name in current old_clock_start; do
  copy="$build/$name"
  mkdir -p "$copy/tests"
  cp -r rtl tb "$copy"/
  cp -r tests/cases "$copy"/tests/
  if [ "$name" = old_clock_start ]; then
    echo "clock selftest: applying tests/clock/old_clock_start.patch to $copy"
    if ! patch -s -d "$copy" -p1 <tests/clock/old_clock_start.patch; then
      judge 0 "$name: the patch does not apply"
      continue
    fi
  fi
  file_list "$copy" >"$copy/files.f"
  echo "clock selftest: running ${run[*]} at $period_ns ns on $copy"
  (cd "$copy" && BENCH_BUILD="$PWD/bench" $BENCH_SIMULATOR files.f vix_unit_tb "${run[@]}" \
    "+period_ns=$period_ns") >"$copy/run.log" 2>&1
  if [ "$name" = current ]; then
    if grep -q '^BENCH PASS' "$copy/run.log" && ! grep -q 'is not the bench.s edge' "$copy/run.log"; then
      judge 1 "$name: the run passes"
    else
      judge 0 "$name: the run did not pass, see $copy/run.log"
    fi
  elif grep -q 'BENCH FAIL' "$copy/run.log" && grep -q ' ERROR .*is not the bench.s edge' "$copy/run.log"; then
    judge 1 "$name: the run fails on the clock edge check"
    grep -m 1 ' ERROR .*is not the bench.s edge' "$copy/run.log" | sed 's/^/    /'
  else
    judge 0 "$name: the run did not fail on the clock edge check, see $copy/run.log"
  fi
done

echo "clock selftest: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq 2 ]
