#!/usr/bin/env bash
# Simulator command for the testbench

# Arguments: file list, top module, plusargs. Registers start from a random
# two-state value drawn from BENCH_SEED, so every run also starts from a
# random state. BENCH_STATES=four runs in four states from X instead, which
# shows any control output still unknown after reset.
files="$1"
top="$2"
shift 2
states=(--two-state="random:${BENCH_SEED:-1}" --two-state-module vix_unit)
if [ "${BENCH_STATES:-two}" = four ]; then
  states=()
fi

# Name the clk period of the run first
# The bench takes the first +period_ns= that it is given, so the line names that one.
period=""
for word in "$@"; do
  case "$word" in
    +period_ns=*)
      period="${word#+period_ns=}"
      break
      ;;
  esac
done
if [ -n "$period" ]; then
  echo "simulator: clk period $period ns from +period_ns=$period"
else
  echo "simulator: clk period not given, so the bench's default applies"
fi

exec poppy sim -f "$files" --top "$top" --cache "${BENCH_BUILD:-build/bench}/sim/cache" "${states[@]}" "$@"
