#!/usr/bin/env bash
# Landing checks

set -u
cd "$(dirname "$0")/.."

log_dir="build/ci"
mkdir -p "$log_dir"
passed=0
failed=0
summary=()

# Run one check and keep its log
check() {
  local name="$1"
  shift
  local log="$log_dir/$name.log"
  local start status
  start=$(date +%s)
  echo "ci: $name: $*"
  "$@" >"$log" 2>&1
  status=$?
  local seconds=$(( $(date +%s) - start ))
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    summary+=("$(printf 'PASS %-24s %5ss' "$name" "$seconds")")
  else
    failed=$((failed + 1))
    summary+=("$(printf 'FAIL %-24s %5ss  %s' "$name" "$seconds" "$log")")
    tail -n 30 "$log" | sed 's/^/    /'
  fi
  echo "ci: ${summary[-1]}"
}

# Sign-off verdicts other than FAIL and ERROR exit 0
signoff_check() {
  local name="$1"
  shift
  check "$name" signoff run "$@"
  grep -E '^(PASS|FAIL|ERROR|OPEN) ' "$log_dir/$name.log" | sed 's/^/    /'
}

# Reference model and its cases
check model make model-cases

# Bench in both simulators, its clock period and clock edge checks
check bench make bench bench-period bench-period-selftest bench-clock-selftest

# Function checks of both levels
signoff_check function-unit signoff/vix_unit_narrow_1000.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci-unit-function
signoff_check function-tile signoff/vix_tile_narrow_1000.toml --only lock,design,bench -j 4 --out build/signoff/ci-tile-function

# Proofs of the job cycle counter, the surviving mutants, the IGNORED flag, the probe arbiter's service rule and the frontier step, and the bench's CYCLES check on counts off by one
check proofs make cycles-proof cycles-proof-selftest mutant-proofs mutant-proofs-selftest ignored-flag-proof ignored-flag-proof-selftest arbiter-proof arbiter-proof-selftest frontier-proof frontier-proof-selftest
check bench-cycles make bench-cycles-selftest

# Register block against release 2.2's patched one, and the same check on a block without the flag's set term
check register-equivalence make register-equivalence register-equivalence-selftest

# Modules changed for the 1 GHz grade against release 3.0's RTL, and the same check on a broken copy
check rtl-equivalence make rtl-equivalence rtl-equivalence-selftest

# Tile flow through placement, equivalence, floorplan check, early sign-off
check tile-flow make ci-tile
check power-sources make check-power-sources

# Spare check and base digest on their small case
check spares make check-spares-selftest base-digest-selftest

# Pin comparison on an older abstract whose stamp holds another sum of the layout
check pins-stamp make check-pins-stamp-selftest

# Scan flush through the routed tile's chains
check scan-tile make scan-sim-tile scan-sim-selftest

# Top flow through placement, early sign-off, floorplan check, and the self-tests of the spare stage and the repair inputs
check unit-flow make ci-unit check-spares-unit-selftest repair-inputs-selftest

echo
echo "ci: summary"
printf '  %s\n' "${summary[@]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
