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
exec poppy sim -f "$files" --top "$top" --cache "${BENCH_BUILD:-build/bench}/sim/cache" "${states[@]}" "$@"
