#!/usr/bin/env bash
# Workload power steps

set -euo pipefail

usage() {
  echo "usage: scripts/workload_power.sh sums OUT FILE..."
  echo "       scripts/workload_power.sh inputs FOLDER TILE_NETLIST UNIT_NETLIST MODEL..."
  echo "       scripts/workload_power.sh window TEST BENCH_LOG OUT"
  echo "       scripts/workload_power.sh trace VCD"
  echo "       scripts/workload_power.sh summary OUT TABLE..."
}

fail() {
  echo "workload power: $*" >&2
  exit 1
}

need_file() {
  local path
  for path in "$@"; do
    [ -s "$path" ] || fail "missing or empty file $path"
  done
}

cd "$(dirname "$0")/.."
python="${PYTHON:-python3}"
action="${1:-}"
shift || true

case "$action" in

  # Rewrite the sums of the inputs only when one has changed
  sums)
    [ $# -ge 2 ] || { usage; exit 2; }
    out="$1"
    shift
    need_file "$@"
    sha256sum "$@" > "$out.new"
    if cmp -s "$out.new" "$out"; then
      rm "$out.new"
    else
      mv "$out.new" "$out"
      echo "workload power: inputs changed, sums in $out"
    fi
    ;;

  # Write the cell models, the window module and the file list
  inputs)
    [ $# -ge 4 ] || { usage; exit 2; }
    folder="$1"
    tile_netlist="$2"
    unit_netlist="$3"
    shift 3
    need_file "$tile_netlist" "$unit_netlist" "$@" tb/vix_tb_pkg.sv tb/vix_unit_tb.sv rtl/common/vix_pkg.sv
    mkdir -p "$folder"
    echo "workload power: cell models for $tile_netlist and $unit_netlist"
    "$python" tests/scan/make_cells.py $(printf -- '--model %s ' "$@") --out "$folder/cells.v" \
      "$tile_netlist" "$unit_netlist"

    # Delay the unit's inputs behind a shell of the same name
    # The bench drives inputs on the clock edge. In the netlist the clocks
    # pass through buffers, so without a delay the registers would take the
    # new values at that edge, a cycle early. The shell holds back every input
    # but the two clocks by 50 ps.
    sed '0,/^module vix_unit (/s//module vix_unit_core (/' "$unit_netlist" > "$folder/vix_unit_core.v"
    grep -q '^module vix_unit_core (' "$folder/vix_unit_core.v" || fail "$unit_netlist has no module vix_unit"
    awk '
      /^module vix_unit_core/ { inside = 1; next }
      inside && /^ *(wire|[A-Za-z0-9_]+ +[^ ]+ *\()/ { exit }
      inside && /^ *(input|output)/ {
        sub(/;.*/, "")
        name = $NF
        width = (NF == 3) ? $2 " " : ""
        ports[++count] = name
        direction[name] = $1
        range[name] = width
      }
      END {
        if (count == 0) { print "no ports found" > "/dev/stderr"; exit 1 }
        print "// Unit netlist with delayed inputs"
        print ""
        print "`timescale 1ns/1ps"
        print ""
        printf "module vix_unit ("
        for (i = 1; i <= count; i++) printf "%s%s", ports[i], (i < count ? ", " : ");\n")
        for (i = 1; i <= count; i++) {
          name = ports[i]
          if (direction[name] == "output") {
            printf "  output wire %s%s;\n", range[name], name
          } else {
            printf "  input wire %s%s;\n", range[name], name
            if (name != "clk" && name != "reg_clk") printf "  wire %s%s_delayed;\n", range[name], name
          }
        }
        for (i = 1; i <= count; i++) {
          name = ports[i]
          if (direction[name] == "input" && name != "clk" && name != "reg_clk") {
            printf "  assign #0.05 %s_delayed = %s;\n", name, name
          }
        }
        printf "  vix_unit_core core ("
        for (i = 1; i <= count; i++) {
          name = ports[i]
          signal = (direction[name] == "input" && name != "clk" && name != "reg_clk") ? name "_delayed" : name
          printf "%s.%s(%s)", (i > 1 ? ", " : ""), name, signal
        }
        print ");"
        print "endmodule"
      }' "$folder/vix_unit_core.v" > "$folder/vix_unit_shell.v" || fail "cannot read the ports of $unit_netlist"
    echo "workload power: $(grep -c '_delayed = ' "$folder/vix_unit_shell.v") inputs delayed in $folder/vix_unit_shell.v"

    # The window module wraps the bench and traces the unit between two times.
    # The bench prints the virus window itself, and this module prints the
    # sustained run's throughput window, whose edges the bench keeps.
    cat > "$folder/vix_power_window.sv" <<'EOF'
// Activity window around the testbench

`timescale 1ns/1ps

module vix_power_window;

  vix_unit_tb bench ();

  real start_ns;
  real end_ns;
  string trace_file;

  initial begin : trace_window
    if ($value$plusargs("power_start_ns=%f", start_ns) && $value$plusargs("power_end_ns=%f", end_ns)
        && $value$plusargs("power_trace=%s", trace_file)) begin
      $display("POWER trace from %0.3f ns to %0.3f ns into %s", start_ns, end_ns, trace_file);
      #(start_ns);
      $dumpfile(trace_file);
      $dumpvars(0, bench.dut);
      #(end_ns - start_ns);
      $dumpflush;
      $display("POWER trace closed at %0.3f ns", $realtime);
      $finish;
    end
  end

  initial begin : sustained_window
    wait (bench.window_armed);
    $display("POWER sustained_start_ns %0.3f", (real'(bench.window_first_edge) - 0.5) * bench.clk_period_ns);
    $display("POWER sustained_end_ns %0.3f", (real'(bench.window_last_edge) - 0.5) * bench.clk_period_ns);
  end

endmodule
EOF

    {
      echo rtl/common/vix_pkg.sv
      printf '%s\n' "$@"
      echo "$folder/cells.v"
      echo "$tile_netlist"
      echo "$folder/vix_unit_core.v"
      echo "$folder/vix_unit_shell.v"
      echo tb/vix_tb_pkg.sv
      echo tb/vix_unit_tb.sv
      echo "$folder/vix_power_window.sv"
    } > "$folder/files.f"
    echo "workload power: $(wc -l < "$folder/files.f") files in $folder/files.f"
    ;;

  # Take a run's window from its full bench log
  window)
    [ $# -eq 3 ] || { usage; exit 2; }
    test_name="$1"
    log="$2"
    out="$3"
    need_file "$log"
    last=$(grep -v -e '^- ' -e '^$' "$log" | tail -n 1)
    [ "$last" = "BENCH PASS" ] || fail "$log does not end in BENCH PASS"
    case "$test_name" in
      sustained)
        start=$(awk '$1 == "POWER" && $2 == "sustained_start_ns" { print $3 }' "$log")
        end=$(awk '$1 == "POWER" && $2 == "sustained_end_ns" { print $3 }' "$log")
        ;;
      virus)
        start=$(awk '$1 == "FIGURE" && $2 == "virus_start_ns" { print $3 }' "$log")
        end=$(awk '$1 == "FIGURE" && $2 == "virus_end_ns" { print $3 }' "$log")
        ;;
      *)
        fail "no window is known for test=$test_name"
        ;;
    esac
    [[ "$start" =~ ^[0-9]+(\.[0-9]+)?$ && "$end" =~ ^[0-9]+(\.[0-9]+)?$ ]] \
      || fail "$log gives no single window for test=$test_name (start '$start', end '$end')"
    awk -v a="$start" -v b="$end" 'BEGIN { exit !(b > a) }' || fail "window end $end is not after start $start"
    printf '%s %s\n' "$start" "$end" > "$out"
    echo "workload power: test=$test_name window $start ns to $end ns"
    ;;

  # Check that a trace holds signals and changes
  trace)
    [ $# -eq 1 ] || { usage; exit 2; }
    vcd="$1"
    need_file "$vcd"
    variables=$(grep -c '^\$var' "$vcd" || true)
    times=$(grep -c '^#' "$vcd" || true)
    [ "$variables" -gt 0 ] || fail "$vcd declares no signals"
    [ "$times" -gt 1 ] || fail "$vcd holds no value changes"
    echo "workload power: $vcd holds $variables signals over $times time steps"
    ;;

  # Gather the levels' tables into one
  summary)
    [ $# -ge 2 ] || { usage; exit 2; }
    out="$1"
    shift
    need_file "$@"
    {
      printf 'test\tlevel\tinstance\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\twindow_ns\n'
      for table in "$@"; do
        tail -n +2 "$table"
      done
    } > "$out"
    column -t -s $'\t' "$out"

    # Add each test's tiles to its top
    awk -F '\t' 'NR > 1 {
        tests[$1] = 1
        if ($2 == "tile") { tile_sum[$1] += $7; tile_count[$1]++ }
        if ($2 == "unit") { top[$1] = $7; top_count[$1]++ }
      }
      END {
        for (test in tests) {
          if (tile_count[test] != 8 || top_count[test] != 1) {
            printf "workload power: test=%s has %d tile rows and %d top rows\n", test, tile_count[test], top_count[test]
            failed = 1
            continue
          }
          printf "workload power: test=%s tile mean %.3f mW, top %.3f mW, unit %.3f mW\n", test,
            tile_sum[test] / 8, top[test], top[test] + tile_sum[test]
        }
        exit failed
      }' "$out"
    ;;

  *)
    usage
    exit 2
    ;;
esac
