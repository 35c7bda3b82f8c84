#!/usr/bin/env bash
# Store buffer check on a tile with a compaction register

set -u

cd "$(dirname "$0")/.."
build="${OVERFLOW_BUILD:-build/store_overflow}"
export BENCH_BUILD="$build"
patch_file=tests/cases/store_compaction_register.patch
run="+test=backpressure +seed=2"
period_ns="${BENCH_PERIOD_NS:-1.25}"

if [ -z "${BENCH_SIMULATOR:-}" ]; then
  echo "BENCH_SIMULATOR is not set, so the runs cannot start"
  exit 1
fi

# Find the assertion that the run must fire
line=$(grep -n 'assert (' rtl/tile/vix_tile_store.sv | head -n 1 | cut -d: -f1)
if [ -z "$line" ]; then
  echo "rtl/tile/vix_tile_store.sv has no assertion"
  exit 1
fi

# Copy the design twice and add the register stage to one copy
rm -rf "$build"
for copy in plain patched; do
  mkdir -p "$build/$copy"
  cp -r rtl "$build/$copy/"
done
echo "store overflow: applying $patch_file to $build/patched"
if ! patch -s -d "$build/patched" -p1 <"$patch_file"; then
  echo "the patch does not apply to the current tile"
  exit 1
fi

# Run the backpressure test on each copy
for copy in plain patched; do
  root="$build/$copy/rtl"
  {
    echo "$root/common/vix_pkg.sv"
    ls "$root"/common/*.sv | grep -v vix_pkg.sv
    ls "$root"/tile/*.sv "$root"/unit/*.sv
    ls tb/cells/*.v
    ls tb/*.sv
  } >"$build/$copy/files.f"
  echo "store overflow: running $run on the $copy tile"
  # shellcheck disable=SC2086
  $BENCH_SIMULATOR "$build/$copy/files.f" vix_unit_tb $run "+period_ns=$period_ns" >"$build/$copy/run.log" 2>&1
  echo "$?" >"$build/$copy/run.status"
done

# Judge: the plain copy passes, and the patched copy fires the assertion
failed=0
if [ "$(cat "$build/plain/run.status")" -ne 0 ] || grep -q "vix_tile_store.sv:$line" "$build/plain/run.log" \
    || [ "$(grep -v -e '^- ' -e '^$' "$build/plain/run.log" | tail -n 1)" != "BENCH PASS" ]; then
  echo "FAIL plain tile: the run did not pass, see $build/plain/run.log"
  failed=$((failed + 1))
else
  echo "PASS plain tile: the run passes and the assertion stays quiet"
fi
if grep -q "vix_tile_store.sv:$line" "$build/patched/run.log"; then
  echo "PASS patched tile: the assertion at vix_tile_store.sv:$line fired"
  grep -m 2 "vix_tile_store.sv:$line" "$build/patched/run.log" | sed 's/^/    /'
  grep -m 2 ' ERROR ' "$build/patched/run.log" | sed 's/^/    /'
else
  echo "FAIL patched tile: the assertion at vix_tile_store.sv:$line did not fire, see $build/patched/run.log"
  failed=$((failed + 1))
fi
echo "$((2 - failed)) passed, $failed failed"
[ "$failed" -eq 0 ]
