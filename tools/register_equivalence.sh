#!/usr/bin/env bash
# Register block equivalence with release 2.2

set -uo pipefail

if [ $# -ne 2 ] || { [ "$1" != prove ] && [ "$1" != selftest ]; }; then
  echo "usage: $0 prove|selftest WORK_FOLDER" >&2
  echo "REGISTER_RELEASE names the release's commit, SLOW_LIBS the libraries and THREADS the threads" >&2
  exit 2
fi
mode=$1
work=$2
release=${REGISTER_RELEASE:?}
threads=${THREADS:-8}
top=vix_register_block
common="rtl/common/vix_pkg.sv rtl/common/vix_sync.sv rtl/common/vix_clock_gate.sv"
block=rtl/unit/vix_register_block.sv
bad_patch=tests/equivalence/ignored_no_set.patch
lib_options=()
for lib in ${SLOW_LIBS:?}; do
  lib_options+=(--lib "$lib")
done

rm -rf "$work"
mkdir -p "$work/src/head/rtl/common" "$work/src/head/rtl/unit"

# Write release 2.2's patched block from git
scripts/release_register_block.sh "$release" "$work/src/release" || exit 1

# Copy the head's block, without its set term in the selftest
cp $common "$work/src/head/rtl/common/"
cp $block "$work/src/head/$block"
if [ "$mode" = selftest ]; then
  if ! patch -d "$work/src/head" -p1 --quiet --no-backup-if-mismatch < "$bad_patch"; then
    echo "register equivalence: could not run, $bad_patch does not apply"
    exit 1
  fi
  echo "register equivalence: selftest, $bad_patch applied to the head's block"
fi

# Synthesize the head's block, each register in its own polarity
echo "register equivalence: synthesis of the head's $top"
start=$(date +%s)
if ! gatesyn --top $top "${lib_options[@]}" --threads "$threads" --same-polarity \
    -I "$work/src/head/rtl/common" -o "$work/netlist.v" \
    $(for file in $common $block; do echo "$work/src/head/$file"; done) > "$work/synthesis.log" 2>&1; then
  echo "register equivalence: could not run, the synthesis failed, see $work/synthesis.log"
  tail -n 5 "$work/synthesis.log"
  exit 1
fi
grep "FLOW-040" "$work/synthesis.log"
echo "register equivalence: synthesis took $(( $(date +%s) - start )) s"

# Compare the netlist with the RTL of one source folder
# The registers are paired one to one and may hold each other's complement.
compare() {
  local job=$1
  local source=$2
  local folder=$work/$job
  local start code
  mkdir -p "$folder/in"
  start=$(date +%s)
  if ! gatesyn ref --threads "$threads" --top $top -o "$folder/in/ref.v" --findings "$folder/in/ref.findings" \
      -I "$source/rtl/common" "${lib_options[@]}" \
      $(for file in $common $block; do echo "$source/$file"; done) > "$folder/reference.log" 2>&1; then
    echo "register equivalence: could not run, no reference of $source, see $folder/reference.log"
    return 5
  fi
  cp "$work/netlist.v" "$folder/in/net.v"
  {
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    printf "liberty_files: [%s]\n" "$(printf "'%s', " ${SLOW_LIBS} | sed 's/, $//')"
    echo "registers: paired"
    echo "polarity: either"
    echo "controls: plain"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: ['reg_clk']"
    echo "threads: $threads"
    echo "budget_wall_s: 600"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
  } > "$folder/job.yaml"
  echo "register equivalence: $job, the netlist against $source"
  (cd "$(realpath "$folder")" && eqcheck --config job.yaml > run.log 2>&1)
  code=$?
  grep -o "Verdict: .*" "$folder/run.log" | cut -c1-300
  echo "register equivalence: $job ended with exit code $code after $(( $(date +%s) - start )) s"
  return $code
}

# Show that the check fails on the bad block
if [ "$mode" = selftest ]; then
  compare release_2.2 "$work/src/release"
  code=$?
  if [ $code -eq 1 ] && grep -q "Verdict: NOT-EQUIVALENT" "$work/release_2.2/run.log"; then
    echo "register equivalence: selftest PASS, the block without the set term differs from release 2.2 as expected"
    exit 0
  fi
  if [ $code -eq 0 ]; then
    echo "register equivalence: selftest FAIL, the block without the set term passed"
  else
    echo "register equivalence: selftest could not run, the check ended with exit code $code"
  fi
  exit 1
fi

# Prove the netlist equal to the head's RTL and to release 2.2's
failed=0
compare rtl "$work/src/head" || failed=1
compare release_2.2 "$work/src/release" || failed=1
if [ $failed -ne 0 ]; then
  echo "register equivalence: FAIL, see run.log in $work/rtl and $work/release_2.2"
  exit 1
fi

# Pair the two RTL blocks through the netlist
if ! python3 tools/register_pairs.py --head "$work/rtl" --release "$work/release_2.2" \
    --flag ignored_q --release-flag ignored_n_q; then
  echo "register equivalence: FAIL, the flag is not the one register that pairs inverted"
  exit 1
fi
echo "register equivalence: PASS, the head's $top equals release 2.2's with ignored_q paired inverted to ignored_n_q"
exit 0
