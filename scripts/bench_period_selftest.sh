#!/usr/bin/env bash
# Bench period check self-test

# Arguments: the bench build folder, the grade's period in ns, a scratch folder.
set -u
bench="$1"
period="$2"
out="$3"
python="${PYTHON:-python3}"
failed=0

fail() {
  echo "bench-period-selftest: $1"
  failed=1
}

# Check what the cases are made from
for needed in "$bench/sim/files.f" "$bench/verilator/obj/Vvix_unit_tb"; do
  [ -e "$needed" ] || { echo "bench-period-selftest: $needed is missing, run make bench first"; exit 1; }
done
if [ -z "${BENCH_SIMULATOR:-}" ]; then
  echo "bench-period-selftest: BENCH_SIMULATOR is not set, so the simulator runs cannot start"
  exit 1
fi

copy_logs() {
  rm -rf "$1"
  mkdir -p "$1/sim" "$1/verilator"
  cp "$bench"/sim/*.log "$1/sim/"
  cp "$bench"/verilator/*.log "$1/verilator/"
}

# Run the check on a case and keep the items that it failed
check_case() {
  local name="$1"
  "$python" scripts/bench_period.py --period-ns "$period" "$out/$name" >"$out/$name.log" 2>&1
  echo $? >"$out/$name.status"
  grep -E '^bench period: FAIL [^,]' "$out/$name.log" | sort >"$out/$name.failed"
}

# Give the failures of a case that the logs as run did not have
new_failures() {
  comm -13 "$out/as_run.failed" "$out/$1.failed"
}

# Take the logs as run as the reference
mkdir -p "$out"
echo "bench-period-selftest: the logs of $bench as run"
copy_logs "$out/as_run"
check_case as_run

# Rerun the virus and sustained workloads at 1.25 ns in both simulators
echo "bench-period-selftest: virus and sustained at 1.25 ns in both simulators"
copy_logs "$out/slow"
for workload in virus sustained; do
  BENCH_BUILD="$bench" $BENCH_SIMULATOR "$bench/sim/files.f" vix_unit_tb "+test=$workload" +period_ns=1.25 \
    >"$out/slow/sim/test_$workload.log" 2>&1
  "$bench/verilator/obj/Vvix_unit_tb" +verilator+rand+reset+2 +verilator+seed+1 "+test=$workload" +period_ns=1.25 \
    >"$out/slow/verilator/test_$workload.log" 2>&1
  for simulator in sim verilator; do
    grep -q '^BENCH PASS' "$out/slow/$simulator/test_$workload.log" \
      || fail "the $simulator run of $workload at 1.25 ns did not pass, see $out/slow/$simulator/test_$workload.log"
  done
done
check_case slow
[ "$(cat "$out/slow.status")" -ne 0 ] || fail "the check passed the runs at 1.25 ns"
for expected in "sim/test_virus.log: the simulator line +period_ns=1.25 gives 1250.000 ps" \
                "sim/test_virus.log: the virus window" \
                "sim/test_sustained.log: the simulator line +period_ns=1.25 gives 1250.000 ps" \
                "sim/test_sustained.log: the sustained window" \
                "verilator/test_virus.log: the bench's line clk 1.250 ns" \
                "verilator/test_virus.log: the virus window" \
                "verilator/test_sustained.log: the sustained window"; do
  grep -qF "FAIL $expected" "$out/slow.failed" || fail "no failure on $expected"
done
grep -E 'window, .* gives 1250\.000 ps' "$out/slow.failed" | sed 's/^/    /'
if new_failures slow | grep -vE 'FAIL (sim|verilator)/test_(virus|sustained)\.log:'; then
  fail "the check failed other logs than those run at 1.25 ns"
fi

# Take a log away, the period line from another and a figure from a third
echo "bench-period-selftest: a log missing, a period line and a figure taken out"
copy_logs "$out/damaged"
rm "$out/damaged/sim/test_directed.log"
sed -i 1d "$out/damaged/sim/test_probe_seed_3.log"
sed -i '/^FIGURE virus_window_cycles /d' "$out/damaged/verilator/test_virus.log"
check_case damaged
[ "$(cat "$out/damaged.status")" -ne 0 ] || fail "the check passed the damaged logs"
for expected in "sim/test_directed.log: $out/damaged/sim/test_directed.log is missing" \
                "sim/test_probe_seed_3.log: the first line is not the simulator's period line" \
                "verilator/test_virus.log: no FIGURE virus_window_cycles"; do
  grep -qF "FAIL $expected" "$out/damaged.failed" || fail "no failure on $expected"
done
[ "$(new_failures damaged | wc -l)" -eq 3 ] || { new_failures damaged; fail "the damaged logs gave other failures"; }

# Ask for a period of half a picosecond more, which the clock cannot hold
echo "bench-period-selftest: a period that is not a whole number of picoseconds"
"$python" scripts/bench_period.py --period-ns "$("$python" -c "print($period + 0.0005)")" "$out/as_run" \
  >"$out/half_step.log" 2>&1 && fail "the check passed a period of half a picosecond more"
grep -q '^bench period: FAIL clock steps: ' "$out/half_step.log" || fail "no failure on the clock steps"

if [ "$failed" -ne 0 ]; then
  echo "bench-period-selftest: FAIL, see $out"
  exit 1
fi
echo "bench-period-selftest: the check fails on runs at 1.25 ns, a missing log, a missing period line, a missing figure and a half-picosecond period as expected"
