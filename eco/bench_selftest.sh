#!/usr/bin/env bash
# Job cycle count checks on bad inputs

set -u

cd "$(dirname "$0")/.."
source_copy="${ECO_SRC:-build/eco/src}"
build="${SELFTEST_BUILD:-build/eco/selftest}"
python="${PYTHON:-python3}"
period_ns="${BENCH_PERIOD_NS:-1.25}"

if [ ! -f "$source_copy/applied" ]; then
  echo "no patched sources in $source_copy, run make eco-src first"
  exit 1
fi
if [ -z "${BENCH_SIMULATOR:-}" ]; then
  echo "BENCH_SIMULATOR is not set, so the runs cannot start"
  exit 1
fi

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
source_copy=$(cd "$source_copy" && pwd)

# Run the directed cases on each copy whose count is off by one
# The run must fail on CYCLES and on nothing else.
for patch_file in eco/selftest/cycles_*.patch; do
  name=$(basename "$patch_file" .patch)
  copy="$build/$name"
  mkdir -p "$copy"
  cp -r "$source_copy"/rtl "$source_copy"/tb "$source_copy"/tests "$copy"/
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

# Trace the directed cases on the patched sources and give the model one wrong count
trace="$build/cycles_trace.log"
file_list "$source_copy" >"$build/files.f"
echo "cycles selftest: tracing test=directed on $source_copy"
# shellcheck disable=SC2086
(cd "$source_copy" && BENCH_BUILD="$build/trace" $BENCH_SIMULATOR "$build/files.f" vix_unit_tb +test=directed \
  +cycles_trace "+period_ns=$period_ns") >"$trace" 2>&1
if "$python" "$source_copy/model/vix_model.py" cycles "$trace" >"$build/model.log" 2>&1; then
  judge 1 "the model agrees with every traced count"
else
  judge 0 "the model disagrees with the traced counts, see $build/model.log"
fi
awk '!done && /^CYCLES_TRACE / { $NF = $NF + 1; done = 1 } { print }' "$trace" >"$build/cycles_trace_bad.log"
if "$python" "$source_copy/model/vix_model.py" cycles "$build/cycles_trace_bad.log" >"$build/model_bad.log" 2>&1; then
  judge 0 "the model accepted a count one too high, see $build/model_bad.log"
else
  judge 1 "the model rejects a count one too high"
  grep -m 1 'FAIL' "$build/model_bad.log" | sed 's/^/    /'
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
