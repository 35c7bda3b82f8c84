#!/usr/bin/env bash
# RTL equivalence with a release

set -uo pipefail

if [ $# -lt 3 ] || { [ "$1" != prove ] && [ "$1" != selftest ]; } || { [ "$1" = selftest ] && [ $# -ne 4 ]; }; then
  echo "usage: $0 prove LIST WORK_FOLDER | selftest LIST WORK_FOLDER PATCH" >&2
  echo "RTL_RELEASE names the release's commit, SLOW_LIBS the libraries and THREADS the threads" >&2
  exit 2
fi
mode=$1
list=$2
work=$3
bad_patch=${4:-}
release=${RTL_RELEASE:?}
threads=${THREADS:-4}
libs=${SLOW_LIBS:?}
summary=$work/summary.txt
tile_box=vix_tile

lib_options=()
lib_names=()
for lib in $libs; do
  lib_options+=(--lib "$lib")
  lib_names+=("'$lib'")
done
lib_list=$(IFS=,; echo "${lib_names[*]}" | sed "s/','/', '/g")

# Record one job's result in the summary
# Each run replaces the lines of its own mode.
declare -a results=()
note() {
  results+=("$mode $*")
  echo "rtl equivalence: $*"
}

finish() {
  local status=$1
  mkdir -p "$work"
  touch "$summary"
  grep -v "^$mode " "$summary" > "$summary.new"
  printf '%s\n' "${results[@]}" >> "$summary.new"
  mv "$summary.new" "$summary"
  exit "$status"
}

if ! git rev-parse --quiet --verify "$release^{commit}" > /dev/null; then
  note "could not run, the release commit $release is not in this clone's history"
  finish 1
fi
if [ ! -f "$list" ]; then
  note "could not run, $list is missing"
  finish 1
fi

# Read the list of changed modules
# Columns: module, file, level (tile or unit), pairing (strict or copies), reason.
rows=()
line_number=0
while IFS= read -r line || [ -n "$line" ]; do
  line_number=$((line_number + 1))
  case "$line" in ''|'#'*) continue ;; esac
  IFS=$'\t' read -r module file level pairing reason <<< "$line"
  if [ "$module" = module ] && [ "$file" = file ]; then
    continue
  fi
  if [ -z "${reason:-}" ] || ! [[ "$level" =~ ^(tile|unit)$ ]] || ! [[ "$pairing" =~ ^(strict|copies)$ ]]; then
    note "could not run, $list line $line_number is not module, file, tile|unit, strict|copies and a reason"
    finish 1
  fi
  rows+=("$module	$file	$level	$pairing")
done < "$list"
if [ ${#rows[@]} -eq 0 ]; then
  note "could not run, $list lists no module"
  finish 1
fi

# Pick the listed module that the self-test patch breaks
if [ "$mode" = selftest ]; then
  if [ ! -f "$bad_patch" ]; then
    note "could not run, $bad_patch is missing"
    finish 1
  fi
  patched=$(sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' "$bad_patch" | sort -u)
  if [ "$(echo "$patched" | wc -w)" -ne 1 ]; then
    note "could not run, $bad_patch does not change exactly one file"
    finish 1
  fi
  selected=()
  for row in "${rows[@]}"; do
    IFS=$'\t' read -r module file level pairing <<< "$row"
    [ "$file" = "$patched" ] && selected+=("$row")
  done
  if [ ${#selected[@]} -ne 1 ]; then
    note "could not run, $patched is not the file of one listed module"
    finish 1
  fi
  rows=("${selected[@]}")
fi

# List the sources of one level in reading order
# $1 is a commit, or nothing for the work tree.
level_sources() {
  local commit=$1
  local level=$2
  local folders="rtl/common rtl/tile"
  [ "$level" = unit ] && folders="$folders rtl/unit"
  local all
  if [ -n "$commit" ]; then
    all=$(git ls-tree --name-only "$commit" $(for folder in $folders; do echo "$folder/"; done))
  else
    all=$(for folder in $folders; do ls "$folder"/*.sv; done)
  fi
  all=$(echo "$all" | grep '\.sv$')
  echo "$all" | grep '^rtl/common/vix_pkg\.sv$'
  for folder in $folders; do
    echo "$all" | grep "^$folder/[^/]*$" | grep -v '^rtl/common/vix_pkg\.sv$' | sort
  done
}

# Write an equivalence job
# $1 folder, $2 top, $3 clocks as a list, then further keys
write_job() {
  local folder=$1
  local top=$2
  local clocks=$3
  shift 3
  {
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: [$lib_list]"
    printf '%s\n' "$@"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: [$clocks]"
    echo "hints: ['in/stages']"
    echo "threads: $threads"
    echo "budget_wall_s: 1800"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
  } > "$folder/job.yaml"
}

# Run a job in its own real folder
# eqcheck refuses paths through links, so the job runs in the folder's real
# path with its inputs one level below.
run_job() {
  local folder=$1
  (cd "$(realpath "$folder")" && timeout 2000 eqcheck --config job.yaml > run.log 2>&1)
}

verdict_of() {
  grep -o "Verdict: .*" "$1/run.log" | tail -n 1 | cut -c1-240
}

# Prove one listed module of the head equal to the release's
check_module() {
  local module=$1
  local file=$2
  local level=$3
  local pairing=$4
  local folder=$work/$mode/$module
  local start code source box_options=() read_box=()
  start=$(date +%s)
  rm -rf "$folder"
  mkdir -p "$folder/head" "$folder/release" "$folder/net"

  # Check that both trees hold the module in the listed file
  if [ ! -f "$file" ] || ! grep -Eq "^[[:space:]]*module[[:space:]]+$module([^A-Za-z0-9_]|$)" "$file"; then
    note "$module FAIL, the head's $file does not declare it"
    return 1
  fi
  if ! git show "$release:$file" 2> /dev/null | grep -Eq "^[[:space:]]*module[[:space:]]+$module([^A-Za-z0-9_]|$)"; then
    note "$module FAIL, release $release's $file does not declare it"
    return 1
  fi

  # Write the release's sources from git and copy the head's
  local release_sources head_sources
  release_sources=$(level_sources "$release" "$level")
  head_sources=$(level_sources "" "$level")
  for source in $release_sources; do
    mkdir -p "$folder/release/$(dirname "$source")"
    git show "$release:$source" > "$folder/release/$source" || { note "$module FAIL, git cannot write $source of $release"; return 1; }
  done
  for source in $head_sources; do
    mkdir -p "$folder/head/$(dirname "$source")"
    cp "$source" "$folder/head/$source"
  done
  if [ -n "$bad_patch" ]; then
    if ! patch -d "$folder/head" -p1 --quiet --no-backup-if-mismatch < "$bad_patch"; then
      note "$module could not run, $bad_patch does not apply"
      return 1
    fi
    echo "rtl equivalence: $bad_patch applied to the head's $file"
  fi
  if [ "$level" = unit ]; then
    box_options=(--blackbox "$tile_box")
    read_box=("read_rtl -blackbox $tile_box")
  fi

  # Find the clocks among the module's inputs
  local clocks
  clocks=$(gatesyn ports --top "$module" -I "$folder/release/rtl/common" \
      $(for source in $release_sources; do echo "$folder/release/$source"; done) 2> "$folder/ports.log" \
    | python3 -c '
import json, re, sys
ports = json.load(sys.stdin)["modules"][sys.argv[1]]["ports"]
names = [name for name, port in ports.items() if port["direction"] == "input" and re.fullmatch(r"(\w+_)?clk", name)]
print(", ".join(f"{chr(39)}{name}{chr(39)}" for name in names))' "$module")
  if [ -z "$clocks" ]; then
    note "$module could not run, no clock input found, see $folder/ports.log"
    return 1
  fi

  # Synthesize the head's module as the tile flow does
  # Registers keep their names and polarity, and equal copies stay.
  echo "rtl equivalence: synthesis of the head's $module"
  if ! (cd "$folder/head" && gatesyn -e "set_thread_count $threads" \
      "foreach lib {$libs} { read_liberty \$lib }" \
      "${read_box[@]}" \
      "read_rtl -top $module -include rtl/common $(echo $head_sources)" \
      "set_register_policy keep" "set_keep_registers" "set_design_rules -same_polarity" \
      "synthesize -stages ../net/stages" "write_netlist ../net/net.v") > "$folder/synthesis.log" 2>&1; then
    note "$module could not run, the synthesis failed, see $folder/synthesis.log"
    tail -n 5 "$folder/synthesis.log"
    return 1
  fi
  grep "FLOW-040" "$folder/synthesis.log"

  # Write the reference of the release's RTL
  if ! gatesyn ref --threads "$threads" --top "$module" -o "$folder/net/ref.v" --findings "$folder/net/ref.findings" \
      -I "$folder/release/rtl/common" "${lib_options[@]}" "${box_options[@]}" \
      $(for source in $release_sources; do echo "$folder/release/$source"; done) > "$folder/reference.log" 2>&1; then
    note "$module could not run, no reference of release $release, see $folder/reference.log"
    return 1
  fi

  # Compare register by register
  # Every flop of the kit stores the complement of its output, so registers
  # pair with polarity either, which needs plain controls.
  local proof=$folder/proof
  mkdir -p "$proof/in"
  cp -r "$folder/net/." "$proof/in/"
  write_job "$proof" "$module" "$clocks" "registers: paired" "polarity: either" "controls: plain"
  echo "rtl equivalence: $module, the head's netlist against release $release's RTL, registers paired"
  run_job "$proof"
  code=$?

  # Prove a module with copies with free registers, then pair the copies
  # The paired job names each copy's original as the register it merges with.
  if [ "$pairing" = copies ] && [ $code -eq 2 ] && grep -q "unmatched-registers" "$proof/run.log"; then
    local pairs=$folder/pairs
    mv "$proof" "$pairs"
    mkdir -p "$proof/in"
    cp -r "$folder/net/." "$proof/in/"
    write_job "$proof" "$module" "$clocks" "mode: settled"
    echo "rtl equivalence: $module, the head's netlist against release $release's RTL, registers free"
    run_job "$proof"
    code=$?
    if [ $code -eq 0 ]; then
      python3 tools/rtl_register_pairs.py copies "$pairs" "$proof" > "$folder/pairs.txt" || code=6
      grep -v "^pair" "$folder/pairs.txt"
    fi
  elif [ $code -eq 0 ]; then
    python3 tools/rtl_register_pairs.py strict "$proof" > "$folder/pairs.txt" || code=6
    tail -n 1 "$folder/pairs.txt"
  fi

  local seconds=$(( $(date +%s) - start ))
  if [ $code -eq 0 ]; then
    note "$module PASS ($pairing), $(tail -n 1 "$folder/pairs.txt"), $seconds s"
  elif [ $code -eq 6 ]; then
    note "$module FAIL ($pairing), the pairs do not hold: $(tail -n 1 "$folder/pairs.txt")"
  else
    note "$module FAIL ($pairing), exit code $code, $(verdict_of "$proof")"
  fi
  return $code
}

failed=0
for row in "${rows[@]}"; do
  IFS=$'\t' read -r module file level pairing <<< "$row"
  check_module "$module" "$file" "$level" "$pairing"
  code=$?
  [ $code -ne 0 ] && failed=$((failed + 1))
done

# Show that the check fails on the broken module
if [ "$mode" = selftest ]; then
  if [ $code -eq 1 ] && grep -q "Verdict: NOT-EQUIVALENT" "$work/selftest/$module/proof/run.log"; then
    note "PASS, $module with $bad_patch differs from release $release"
    finish 0
  fi
  note "FAIL, $module with $bad_patch ended with exit code $code, not as NOT-EQUIVALENT"
  finish 1
fi

note "$((${#rows[@]} - failed)) passed, $failed failed"
[ $failed -eq 0 ] && finish 0
finish 1
