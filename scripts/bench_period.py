#!/usr/bin/env python3
# Bench clock period check

import argparse
import re
import subprocess
import sys
from pathlib import Path

TOLERANCE_PS = 0.1
BENCH_LINE = re.compile(r"^run \S+: seed \d+, clk ([0-9.]+) ns")
SIMULATOR_LINE = re.compile(r"^simulator: clk period (\S+) ns from \+period_ns=")
SIMULATOR_DEFAULT = "simulator: clk period not given"

# The figures are derived from the bench's own edge counts as below, and the
# check reads them back only while the bench still computes them so.
FORMULAS = {
    "virus window": r"window = end_edge - start_edge;",
    "virus start": r"start_ns = clk_edge_ns\(start_edge\);",
    "virus end": r"end_ns = clk_edge_ns\(end_edge\);",
    "sustained start": r"FIGURE sustained_start_ns %0\.3f\", clk_edge_ns\(window_first_edge\)\)",
    "sustained end": r"FIGURE sustained_end_ns %0\.3f\", clk_edge_ns\(window_last_edge\)\)",
    "edge time": r"return real'\(clk_first_rise_ps \+ \(k - 1\) \* clk_period_ps\) / 1000\.0;",
}
# The clock is a high and a low phase in whole picoseconds that add up to the period
CLOCK_PHASES = [
    r"clk_period_ps = longint'\(period_ns \* 1000\.0\);",
    r"#\(real'\(clk_period_ps / 2\) / 1000\.0\);",
    r"#\(real'\(clk_period_ps - clk_period_ps / 2\) / 1000\.0\);",
]
SUSTAINED_WINDOW = re.compile(r"window_last_edge = window_first_edge \+ (\d+);")
TIMESCALE = re.compile(r"^`timescale\s+\S+\s*/\s*(\d+)\s*(s|ms|us|ns|ps|fs)\s*$", re.M)
UNIT_PS = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}


class Check:
    def __init__(self, period_ns):
        self.period_ps = period_ns * 1000.0
        self.failures = []
        self.passes = 0

    def judge(self, name, ok, text):
        if ok:
            self.passes += 1
            print(f"bench period: PASS {name}: {text}")
        else:
            self.failures.append(name)
            print(f"bench period: FAIL {name}: {text}")

    def period(self, name, what, period_ps, tolerance_ps=TOLERANCE_PS):
        error = period_ps - self.period_ps
        self.judge(name, abs(error) <= tolerance_ps + 1e-9,
                   f"{what} gives {period_ps:.3f} ps, {error:+.3f} ps from {self.period_ps:.3f} ps")


def read_bench(path, check):
    # Read how the bench computes its clock and window figures, and its time precision
    text = path.read_text()
    for what, pattern in FORMULAS.items():
        if not re.search(pattern, text):
            check.judge(f"{path}", False, f"the {what} figure is no longer computed as this check expects")
    phases = all(re.search(pattern, text) for pattern in CLOCK_PHASES)
    if not phases:
        check.judge(f"{path}", False, "the clock is no longer made of whole-picosecond phases as this check expects")
    windows = SUSTAINED_WINDOW.findall(text)
    sustained = None
    if len(windows) == 1:
        sustained = int(windows[0])
    else:
        check.judge(f"{path}", False, f"{len(windows)} sustained windows found, not one")
    scales = TIMESCALE.findall(text)
    precision_ps = None
    if len(scales) == 1:
        precision_ps = int(scales[0][0]) * UNIT_PS[scales[0][1]]
    else:
        check.judge(f"{path}", False, f"{len(scales)} timescale lines found, not one")
    if not phases:
        precision_ps = None
    return sustained, precision_ps


def clock_steps(check, precision_ps):
    # Check that the bench can hold the period at its time precision
    # The bench rounds the period to whole picoseconds and splits it into a
    # high and a low phase that add up to it, so the period must be a whole
    # number of simulator steps and of picoseconds.
    steps = check.period_ps / precision_ps
    whole = abs(steps - round(steps)) < 1e-6 and abs(check.period_ps - round(check.period_ps)) < 1e-6
    if whole:
        high = int(round(check.period_ps)) // 2
        low = int(round(check.period_ps)) - high
        text = (f"period {check.period_ps:.3f} ps is {round(steps)} steps of {precision_ps:g} ps, "
                f"held as {high} ps high and {low} ps low")
    else:
        text = (f"period {check.period_ps:.3f} ps is not a whole number of {precision_ps:g} ps steps "
                f"and picoseconds, so the bench's clock cannot run at it")
    check.judge("clock steps", whole, text)


def read_figures(name, lines, check):
    figures = {}
    for line in lines:
        match = re.match(r"^FIGURE (\S+) (\S+)$", line)
        if not match:
            continue
        key, value = match.groups()
        try:
            number = float(value)
        except ValueError:
            check.judge(name, False, f"FIGURE {key} is not a number: {value}")
            continue
        if key in figures and figures[key] != number:
            check.judge(name, False, f"FIGURE {key} is printed as {figures[key]:g} and as {number:g}")
        figures[key] = number
    return figures


def check_log(check, name, path, simulator, workload, sustained_cycles):
    # Read one log of the bench folder
    if not path.is_file():
        check.judge(name, False, f"{path} is missing")
        return
    lines = path.read_text(errors="replace").splitlines()

    # Period line of the run's own command
    if simulator == "sim":
        first = lines[0] if lines else ""
        match = SIMULATOR_LINE.match(first)
        if match:
            try:
                check.period(name, f"the simulator line +period_ns={match.group(1)}", float(match.group(1)) * 1000.0)
            except ValueError:
                check.judge(name, False, f"the simulator line gives no number: {first}")
        elif first.startswith(SIMULATOR_DEFAULT):
            check.judge(name, False, "ran without +period_ns, at the bench's default period")
        else:
            check.judge(name, False, "the first line is not the simulator's period line")

    # The bench's own line, printed to 1 ps
    bench = [BENCH_LINE.match(line) for line in lines]
    bench = [match for match in bench if match]
    if bench:
        check.period(name, f"the bench's line clk {bench[0].group(1)} ns", float(bench[0].group(1)) * 1000.0,
                     tolerance_ps=0.5)
    else:
        check.judge(name, False, "no run line with the bench's clk period")

    # Period from the window figures, good to 0.1 ps
    if workload is None:
        return
    figures = read_figures(name, lines, check)
    start = figures.get(f"{workload}_start_ns")
    end = figures.get(f"{workload}_end_ns")
    needed = [f"{workload}_start_ns", f"{workload}_end_ns"]
    if workload == "virus":
        needed.append("virus_window_cycles")
        cycles = figures.get("virus_window_cycles")
    else:
        cycles = sustained_cycles
    missing = [key for key in needed if key not in figures]
    if missing:
        check.judge(name, False, "no FIGURE " + ", ".join(missing))
        return
    if cycles is None:
        check.judge(name, False, "the bench gives no sustained window length")
        return
    if cycles <= 0:
        check.judge(name, False, f"a window of {cycles:g} cycles")
        return
    check.period(name, f"the {workload} window, {end - start:.3f} ns over {cycles:.0f} cycles",
                 (end - start) * 1000.0 / cycles)


def bench_runs(runner):
    # List the runs as the bench's own script names its logs
    listing = subprocess.run([runner, "list"], capture_output=True, text=True)
    if listing.returncode != 0 or not listing.stdout.strip():
        print(f"bench period: FAIL {runner} list gave no runs")
        sys.exit(1)
    names = []
    for plusargs in listing.stdout.splitlines():
        name = re.sub(r" \+", ",", plusargs.strip().lstrip("+"))
        names.append((name, re.sub(r"[=,]", "_", name) + ".log"))
    return names


def workload_of(name):
    for workload in ("virus", "sustained"):
        if name.split(",")[0] == f"test={workload}":
            return workload
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--period-ns", type=float, required=True, help="the grade's clk period")
    parser.add_argument("--bench", default="tb/vix_unit_tb.sv")
    parser.add_argument("--runner", default="tb/run_bench.sh")
    parser.add_argument("folder", help="bench build folder, with sim/ and verilator/")
    args = parser.parse_args()

    check = Check(args.period_ns)
    print(f"bench period: the grade's clk period is {args.period_ns:g} ns; window figures must agree to "
          f"{TOLERANCE_PS:g} ps and the bench's own 1 ps line to rounding")
    sustained, precision = read_bench(Path(args.bench), check)
    if precision:
        clock_steps(check, precision)

    # Judge every log that the bench's script writes
    folder = Path(args.folder)
    print("bench period: simulator logs must begin with the period that the run was given")
    print("bench period: Verilator logs have no period line of the run's command, because run_bench.sh calls "
          "the Verilator binary directly; they are judged by the bench's own clk line (1 ps) and by the "
          "virus and sustained figures (0.1 ps)")
    runs = bench_runs(args.runner) + [("faulty_cases", "faulty_cases.log")]
    for simulator in ("verilator", "sim"):
        for name, log in runs:
            check_log(check, f"{simulator}/{log}", folder / simulator / log, simulator, workload_of(name), sustained)

    if check.failures:
        print(f"bench period: FAIL, {len(check.failures)} failed and {check.passes} passed")
        sys.exit(1)
    print(f"bench period: PASS, {check.passes} passed")


if __name__ == "__main__":
    main()
