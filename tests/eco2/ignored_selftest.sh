#!/usr/bin/env bash
# Dropped-start flag checks on bad register blocks

set -u

cd "$(dirname "$0")/../.."
source_copy="${ECO_SRC:-build/eco2/src}"
build="${SELFTEST_BUILD:-build/eco2/bench_selftest}"
run="+test=ignored +seed=9"

if [ ! -f "$source_copy/applied" ]; then
  echo "ignored selftest: could not run, no patched sources in $source_copy (make eco2-src)"
  exit 1
fi
if [ -z "${BENCH_SIMULATOR:-}" ]; then
  echo "ignored selftest: could not run, BENCH_SIMULATOR is not set"
  exit 1
fi
if [ -z "${BENCH_PERIOD_NS:-}" ]; then
  echo "ignored selftest: could not run, BENCH_PERIOD_NS is not set"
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

# Copy the patched sources and run test=ignored on them
run_copy() {
  local copy="$1"
  file_list "$copy" >"$copy/files.f"
  echo "ignored selftest: running $run on $copy"
  # shellcheck disable=SC2086
  (cd "$copy" && BENCH_BUILD="$PWD/bench" $BENCH_SIMULATOR files.f vix_unit_tb $run "+period_ns=$period_ns") \
    >"$copy/run.log" 2>&1
}

rm -rf "$build"
mkdir -p "$build"
build=$(cd "$build" && pwd)
source_copy=$(cd "$source_copy" && pwd)
echo "ignored selftest: clk period $period_ns ns, sources from $source_copy"

# The patched sources themselves must pass
copy="$build/patched"
mkdir -p "$copy"
cp -r "$source_copy"/rtl "$source_copy"/tb "$copy"/
run_copy "$copy"
if grep -q 'BENCH PASS' "$copy/run.log" && ! grep -q -e 'BENCH FAIL' -e ' ERROR ' "$copy/run.log"; then
  judge 1 "patched: test=ignored passes"
else
  judge 0 "patched: test=ignored did not pass, see $copy/run.log"
fi

# Each bad register block must fail on IGNORED and on nothing else
for patch_file in tests/eco2/ignored_*.patch; do
  name=$(basename "$patch_file" .patch)
  copy="$build/$name"
  mkdir -p "$copy"
  cp -r "$source_copy"/rtl "$source_copy"/tb "$copy"/
  echo "ignored selftest: applying $patch_file to $copy"
  if ! patch -s -d "$copy" -p1 <"$patch_file"; then
    judge 0 "$name: the patch does not apply"
    continue
  fi
  run_copy "$copy"
  if grep -q 'BENCH FAIL' "$copy/run.log" && grep -q ' ERROR .*reads IGNORED' "$copy/run.log" \
      && ! grep ' ERROR ' "$copy/run.log" | grep -qv 'reads IGNORED'; then
    judge 1 "$name: test=ignored fails on IGNORED alone"
    grep -m 2 ' ERROR ' "$copy/run.log" | sed 's/^/    /'
  else
    judge 0 "$name: test=ignored did not fail on IGNORED alone, see $copy/run.log"
    grep -m 3 -e ' ERROR ' -e '%Error' "$copy/run.log" | sed 's/^/    /'
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq 3 ]
