#!/usr/bin/env bash
# Job cycle count checks on bad inputs

set -u

cd "$(dirname "$0")/../.."
build="${SELFTEST_BUILD:-build/bench/cycles_selftest}"
python="${PYTHON:-python3}"

if [ -z "${BENCH_SIMULATOR:-}" ]; then
  echo "cycles selftest: could not run, BENCH_SIMULATOR is not set"
  exit 1
fi
if [ -z "${BENCH_PERIOD_NS:-}" ]; then
  echo "cycles selftest: could not run, BENCH_PERIOD_NS is not set"
  exit 1
fi
period_ns="$BENCH_PERIOD_NS"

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

file_list() {
  local root="$1"
  echo "$root/rtl/common/vix_pkg.sv"
  ls "$root"/rtl/common/*.sv | grep -v vix_pkg.sv
  ls "$root"/rtl/tile/*.sv "$root"/rtl/unit/*.sv
  ls "$root"/tb/cells/*.v
  ls "$root"/tb/*.sv
}

rm -rf "$build"
mkdir -p "$build"
build=$(cd "$build" && pwd)
sources=$(pwd)
echo "cycles selftest: clk period $period_ns ns"

# Run the directed cases on each copy whose count is off by one
# The run must fail on CYCLES and on nothing else.
for patch_file in tests/cycles/cycles_one_*.patch; do
  name=$(basename "$patch_file" .patch)
  copy="$build/$name"
  mkdir -p "$copy/tests"
  cp -r rtl tb "$copy"/
  cp -r tests/cases "$copy"/tests/
  echo "cycles selftest: applying $patch_file to $copy"
  if ! patch -s -d "$copy" -p1 <"$patch_file"; then
    judge 0 "$name: the patch does not apply"
    continue
  fi
  file_list "$copy" >"$copy/files.f"
  echo "cycles selftest: running test=directed on $copy"
  # shellcheck disable=SC2086
  (cd "$copy" && BENCH_BUILD="$PWD/bench" $BENCH_SIMULATOR files.f vix_unit_tb +test=directed \
    "+period_ns=$period_ns") >"$copy/run.log" 2>&1
  if grep -q 'BENCH FAIL' "$copy/run.log" && grep -q ' ERROR .*CYCLES reads' "$copy/run.log" \
      && ! grep ' ERROR ' "$copy/run.log" | grep -qv 'CYCLES reads'; then
    judge 1 "$name: test=directed fails on CYCLES alone"
    grep -m 2 ' ERROR ' "$copy/run.log" | sed 's/^/    /'
  else
    judge 0 "$name: test=directed did not fail on CYCLES alone, see $copy/run.log"
  fi
done

# Trace the directed cases and give the model one wrong count
trace="$build/cycles_trace.log"
file_list "$sources" >"$build/files.f"
echo "cycles selftest: tracing test=directed on $sources"
# shellcheck disable=SC2086
BENCH_BUILD="$build/trace" $BENCH_SIMULATOR "$build/files.f" vix_unit_tb +test=directed \
  +cycles_trace "+period_ns=$period_ns" >"$trace" 2>&1
traced=$(grep -c '^CYCLES_TRACE ' "$trace")
if [ "$traced" -eq 0 ]; then
  judge 0 "the traced run gave no count, see $trace"
elif "$python" model/vix_model.py cycles "$trace" >"$build/model.log" 2>&1; then
  judge 1 "the model agrees with all $traced traced counts"
else
  judge 0 "the model disagrees with the traced counts, see $build/model.log"
fi
awk '!done && /^CYCLES_TRACE / { $NF = $NF + 1; done = 1 } { print }' "$trace" >"$build/cycles_trace_bad.log"
if "$python" model/vix_model.py cycles "$build/cycles_trace_bad.log" >"$build/model_bad.log" 2>&1; then
  judge 0 "the model accepted a count one too high, see $build/model_bad.log"
else
  judge 1 "the model rejects a count one too high"
  grep -m 1 'FAIL' "$build/model_bad.log" | sed 's/^/    /'
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
