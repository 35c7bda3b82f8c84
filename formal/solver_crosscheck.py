#!/usr/bin/env python3
"""Pair every proof task's verdict on Yices with its verdict on z3.

    solver_crosscheck.py WORK_FOLDER TABLE RUN...

WORK_FOLDER holds a folder per solver (yices, z3), and in each a folder per
run with its exit code and seconds in RUN.rc, as run_solver_crosscheck.sh
leaves them. Every task folder below a run (one with logfile.txt) is read:
its engine, mode, depth, verdict, step and time. A task passes the
cross-check when both solvers ran it on their own engine and gave the same
verdict, PASS or FAIL, at the same step. A disagreement, a task missing on
one solver, an error, a time-out, an unknown or a line that cannot be read
fails it, as does a run whose script did not end with exit code 0 on either
solver. The table gives one line per task.
"""

import os
import re
import sys

SOLVERS = ("yices", "z3")


class Unreadable(Exception):
    pass


def read_config(path):
    """The mode, depth and engine lines of a task's configuration."""
    sections = {}
    section = None
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            match = re.fullmatch(r"\[(\w+)\]", line)
            if match:
                section = match.group(1)
                sections.setdefault(section, [])
                continue
            if section and line and not line.startswith("#"):
                sections[section].append(line)
    options = dict(line.split(None, 1) for line in sections.get("options", []) if " " in line)
    if "mode" not in options:
        raise Unreadable(f"{path} gives no mode")
    return options["mode"], options.get("depth", "20"), sections.get("engines", [])


def read_task(folder, solver):
    """One task's record, or an Unreadable with the reason."""
    mode, depth, engines = read_config(os.path.join(folder, "config.sby"))
    record = {"mode": mode, "depth": depth, "engine": " ".join(engines)}
    if engines != [f"smtbmc {solver}"]:
        raise Unreadable(f"{folder} ran on '{record['engine']}', not smtbmc {solver}")
    status_path = os.path.join(folder, "status")
    verdict = "NONE"
    if os.path.exists(status_path):
        with open(status_path) as handle:
            words = handle.read().split()
        verdict = words[0] if words else "NONE"
    with open(os.path.join(folder, "logfile.txt")) as handle:
        log = handle.read()
    seconds = re.search(r"summary: Elapsed clock time \[H:MM:SS \(secs\)\]: \S+ \((\d+)\)", log)
    record["seconds"] = seconds.group(1) if seconds else "-"
    record["verdict"] = verdict
    record["step"] = "-"
    record["detail"] = ""
    # The log's summary names only the first few traces; sby writes the whole
    # summary into a file named after the verdict
    summary_path = os.path.join(folder, verdict)
    summary = log
    if verdict in ("PASS", "FAIL") and os.path.exists(summary_path):
        with open(summary_path) as handle:
            summary = handle.read()
    # Read the events of the base case and cover traces alone, since an
    # induction trace counts its steps from its own start. sby leaves the
    # step out of an event at step 0, and lists several steps of one
    # property as "steps 2, 5".
    kept = []
    keep = True
    for line in summary.splitlines():
        if re.match(r"(counterexample|cover) trace", line):
            keep = "[induction]" not in line
        elif keep:
            kept.append(line)
    events = "\n".join(kept)
    event = r"{} (\S+) at \S+(?: steps? ([\d, ]+))?$"
    first_step = lambda steps: str(min(int(step) for step in steps.split(","))) if steps else "0"
    failed = sorted({(name, first_step(steps)) for name, steps in
                     re.findall(event.format("failed assertion"), events, re.MULTILINE)})
    reached = sorted({(name, first_step(steps)) for name, steps in
                      re.findall(event.format("reached cover statement"), events, re.MULTILINE)})
    unreached = sorted(set(re.findall(r"Unreached cover statement at \S+ (\S+)$", log, re.MULTILINE)))
    names = lambda found: sorted({re.sub(r"^.*\\", "", name) for name, *_ in found})
    if verdict == "PASS" and mode == "prove":
        if "successful proof by k-induction" not in log:
            raise Unreadable(f"{folder} passed without a finished induction")
        tried = len(re.findall(r"engine_\d+\.induction: .*Trying induction in step \d+", log))
        if tried == 0:
            raise Unreadable(f"{folder} gives no induction step")
        record["step"] = str(tried)
        record["detail"] = f"induction closed at its step {tried}, base case to depth {depth}"
    elif verdict == "PASS" and mode == "bmc":
        record["step"] = depth
        record["detail"] = f"holds to depth {depth}"
    elif verdict == "PASS" and mode == "cover":
        if not reached:
            raise Unreadable(f"{folder} passed a cover without a reached statement")
        last = max(int(step) for _, step in reached)
        record["step"] = str(last)
        record["detail"] = f"{len(reached)} covers reached, the last at step {last}"
    elif verdict == "FAIL" and mode in ("prove", "bmc"):
        if not failed:
            raise Unreadable(f"{folder} failed without a failed assertion and its step")
        first = min(int(step) for _, step in failed)
        record["step"] = str(first)
        record["detail"] = "failed " + ", ".join(names(failed)) + f" at step {first}"
    elif verdict == "FAIL" and mode == "cover":
        if not unreached:
            raise Unreadable(f"{folder} failed a cover without an unreached statement")
        record["step"] = depth
        record["detail"] = f"{len(unreached)} covers unreached in {depth} steps"
    return record


def task_folders(run_folder):
    found = []
    for root, _, files in os.walk(run_folder):
        if "logfile.txt" in files and "config.sby" in files:
            found.append(os.path.relpath(root, run_folder))
    return sorted(found)


def main():
    if len(sys.argv) < 4:
        print(__doc__.strip().splitlines()[2].strip(), file=sys.stderr)
        return 2
    work, table, runs = sys.argv[1], sys.argv[2], sys.argv[3:]
    rows = []
    problems = []
    for run in runs:
        tasks = {}
        for solver in SOLVERS:
            rc_path = os.path.join(work, solver, run + ".rc")
            try:
                with open(rc_path) as handle:
                    code, seconds = handle.read().split()
            except (OSError, ValueError):
                problems.append(f"{run} on {solver}: no exit code in {rc_path}")
                continue
            if code != "0":
                problems.append(f"{run} on {solver}: the proof script ended with exit code {code}, "
                                f"see {os.path.join(work, solver, run + '.out')}")
            folder = os.path.join(work, solver, run)
            for task in task_folders(folder):
                try:
                    tasks.setdefault(task, {})[solver] = read_task(os.path.join(folder, task), solver)
                except (OSError, Unreadable) as error:
                    tasks.setdefault(task, {})[solver] = None
                    problems.append(f"{run} {task} on {solver}: {error}")
        if not tasks:
            problems.append(f"{run}: no task folder on either solver")
        for task, by_solver in sorted(tasks.items()):
            cells = []
            for solver in SOLVERS:
                record = by_solver.get(solver)
                if record is None:
                    cells.append(("MISSING", "-", "-", ""))
                else:
                    cells.append((record["verdict"], record["step"], record["seconds"], record["detail"]))
            verdicts = [cell[0] for cell in cells]
            steps = [cell[1] for cell in cells]
            if any(verdict not in ("PASS", "FAIL") for verdict in verdicts):
                result = "UNDECIDED"
                problems.append(f"{run} {task}: ended {verdicts[0]} on yices and {verdicts[1]} on z3, "
                                "and only PASS or FAIL decides")
            elif verdicts[0] != verdicts[1]:
                result = "DISAGREE"
                problems.append(f"{run} {task}: {verdicts[0]} on yices against {verdicts[1]} on z3; "
                                "a failure whose trace replays on the RTL in a simulator decides")
            elif steps[0] != steps[1]:
                result = "DISAGREE"
                problems.append(f"{run} {task}: {verdicts[0]} on both, at step {steps[0]} on yices "
                                f"and {steps[1]} on z3")
            else:
                result = "agree"
            mode = next((by_solver[s]["mode"] for s in SOLVERS if by_solver.get(s)), "-")
            rows.append([run, task, mode] + [field for cell in cells for field in cell[:3]]
                        + [result, cells[0][3], cells[1][3]])
    header = ["run", "task", "mode", "yices", "yices_step", "yices_s", "z3", "z3_step", "z3_s",
              "result", "yices_detail", "z3_detail"]
    with open(table, "w") as handle:
        handle.write("\t".join(header) + "\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
    for row in rows:
        print(f"crosscheck: {row[0]:<22} {row[1]:<45} {row[2]:<6} yices {row[3]:<5} {row[4]:>3} "
              f"{row[5]:>4} s  z3 {row[6]:<5} {row[7]:>3} {row[8]:>4} s  {row[9]}")
    agreed = sum(1 for row in rows if row[9] == "agree")
    for problem in problems:
        print(f"crosscheck: {problem}")
    if problems:
        print(f"crosscheck: FAIL, {agreed} of {len(rows)} tasks agree, {len(problems)} problems, table in {table}")
        return 1
    print(f"crosscheck: PASS, all {len(rows)} tasks of {len(runs)} runs give the same verdict and step "
          f"on yices and z3, table in {table}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
