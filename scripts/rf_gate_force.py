#!/usr/bin/env python3
# =============================================================================
# rf_gate_force.py
# Forced register-file clock-gate enables against the bench
# =============================================================================
"""Usage:
  rf_gate_force.py --simulate COMMAND --out DIR --table TABLE [options]

COMMAND compiles and runs the bench with the tops rf_activity and
rf_gate_force, and takes plusargs after it. Each gate is forced low and high
from time 0. A forced-low case runs the bench's runs in the order of
design.json and stops at the first that fails. A forced-high case runs all of
them, then repeats the workload with the activity window and checks it as
rf-activity-check does. A case with no force runs the same way first, and must
pass both. A run passes with exit 0, BENCH PASS and no BENCH FAIL. A run that
fails, ends with another exit status or passes the time-out is counted as
caught, a time-out as a hang, as sign-off counts one. A run that did not start
the bench or apply the force, or whose force did not reach the gate, is an
error. The exit status is 1 on any error, on a failing case with no force and
on a forced-low enable that no run catches.
"""

import argparse
import concurrent.futures
import json
import os
import re
import shlex
import signal
import subprocess
import sys
import textwrap
import time
from pathlib import Path

MACROS = [
    "u_agen.g_bank[0].u_record",
    "u_agen.g_bank[1].u_record",
    "u_agen.g_bank[2].u_record",
    "u_agen.g_bank[3].u_record",
    "u_fence_queue.u_payload_low",
    "u_fence_queue.u_payload_high",
    "u_commit.u_meta_a",
    "u_replay.u_meta_b",
]
GATES = [f"{macro}.u_{kind}_gate" for macro in MACROS for kind in ("read", "write")]

RUN_LINE = re.compile(r"^run (\w+), seed (\d+), core_clk ([\d.]+) ns")
FORCED_LINE = re.compile(r"^rf_gate_force forced (cell|port) (\S+)\.u_(read|write)_gate to ([01])$")
REACH_LINE = re.compile(r"^rf_gate_force reach cycles (\d+) latch_differs (\d+) enable_other (\d+) "
                        r"macro_other (\d+) clock_edges (\d+)$")
TEST_ARG = re.compile(r"\+test=(\w+)")

SCRIPTS = Path(__file__).resolve().parent


class Fault(Exception):
    pass


# -----------------------------------------------------------------------------
# One run
# -----------------------------------------------------------------------------

def simulate(options, plusargs, log_path):
    """Run the simulation with a wall-clock limit; return (exit status or None, seconds)."""
    command = shlex.split(options.simulate) + plusargs
    start = time.monotonic()
    with open(log_path, "w") as log:
        log.write("# " + " ".join(shlex.quote(word) for word in command) + "\n")
        log.flush()
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            status = process.wait(timeout=options.timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            status = None
    return status, time.monotonic() - start


def judge_run(case, name, plusargs, status, seconds, log_path):
    """Verdict of one run: pass, fail, hang or exit N, with the force's reach."""
    lines = Path(log_path).read_text(errors="replace").splitlines()
    test = TEST_ARG.search(" ".join(plusargs)).group(1)
    result = {"name": name, "seconds": seconds, "log": str(log_path), "reach": None, "first_error": None}

    run_tests = [match.group(1) for match in map(RUN_LINE.match, lines) if match]
    if run_tests != [test]:
        raise Fault(f"{log_path}: the bench did not start {test} (run lines: {run_tests or 'none'})")
    if status is None:
        result["verdict"] = "hang"
    else:
        verdicts = [line for line in lines if line in ("BENCH PASS", "BENCH FAIL")]
        if status == 0 and "BENCH PASS" in verdicts and "BENCH FAIL" not in verdicts:
            result["verdict"] = "pass"
        elif "BENCH FAIL" in verdicts:
            result["verdict"] = "fail"
        else:
            result["verdict"] = f"exit {status}"
    result["first_error"] = next((line for line in lines if line.startswith("ERROR")), None)

    forced = [match for match in map(FORCED_LINE.match, lines) if match]
    if case["gate"] is None:
        if "rf_gate_force none" not in lines or forced:
            raise Fault(f"{log_path}: a force was applied in the case with no force")
        return result
    expected = (case["point"], GATES[case["gate"]], str(case["value"]))
    if [(match.group(1), f"{match.group(2)}.u_{match.group(3)}_gate", match.group(4)) for match in forced] \
            != [expected]:
        raise Fault(f"{log_path}: no line of the force {expected[0]} {expected[1]} to {expected[2]}")

    reach = [match for match in map(REACH_LINE.match, lines) if match]
    if not reach:
        if status is None:
            return result
        raise Fault(f"{log_path}: the force monitor printed no reach line")
    cycles, latch_differs, enable_other, macro_other, clock_edges = (int(value) for value in reach[-1].groups())
    result["reach"] = {"cycles": cycles, "enable_other": enable_other, "macro_other": macro_other,
                       "clock_edges": clock_edges}

    # The force must hold the gated clock, and at the port point also ENA.
    if case["point"] == "cell" and latch_differs:
        raise Fault(f"{log_path}: the gate's enable latch left the forced level in {latch_differs} cycles")
    if case["point"] == "port" and enable_other:
        raise Fault(f"{log_path}: ENA took the other level in {enable_other} cycles")
    if case["value"] == 0 and clock_edges:
        raise Fault(f"{log_path}: {clock_edges} clock edges at the macro with its enable forced low")
    if case["value"] == 1 and clock_edges != cycles:
        raise Fault(f"{log_path}: {clock_edges} clock edges at the macro in {cycles} cycles with its enable "
                    "forced high")
    return result


def force_plusargs(case):
    if case["gate"] is None:
        return []
    return [f"+rf_force_gate={case['gate']}", f"+rf_force_value={case['value']}",
            f"+rf_force_point={case['point']}"]


def run_one(options, case, name, plusargs, log_path):
    status, seconds = simulate(options, plusargs, log_path)
    return judge_run(case, name, plusargs, status, seconds, log_path)


# -----------------------------------------------------------------------------
# Activity check, as rf-activity-check makes it
# -----------------------------------------------------------------------------

def activity_check(options, case, case_dir, window_log):
    """Workload run in the window of the case's own workload run, then the check."""
    args_path = case_dir / "window.args"
    window = subprocess.run([sys.executable, str(SCRIPTS / "rf_activity.py"), "window", str(window_log),
                             "-o", str(args_path)], capture_output=True, text=True)
    if window.returncode != 0:
        return {"verdict": "no window", "detail": window.stdout.strip().splitlines()[-1:], "seconds": 0.0}

    plusargs = options.activity_run + args_path.read_text().split() + force_plusargs(case)
    activity_log = case_dir / "activity.log"
    run = run_one(options, case, "activity", plusargs, activity_log)
    if run["verdict"] != "pass":
        return {"verdict": f"activity run {run['verdict']}", "detail": [run["first_error"] or ""],
                "seconds": run["seconds"]}

    table = subprocess.run([sys.executable, str(SCRIPTS / "rf_activity.py"), "table",
                            "--window-log", str(window_log), "--log", str(activity_log),
                            "-o", str(case_dir / "activity_table.txt"), "--check", options.activity_table],
                           capture_output=True, text=True)
    (case_dir / "activity_check.log").write_text(table.stdout + table.stderr)
    faults = [line[len("FAIL  rf activity: "):] for line in table.stdout.splitlines()
              if line.startswith("FAIL  rf activity: ")]
    if table.returncode == 0 and not faults:
        verdict = "passed"
    elif table.returncode == 1 and faults:
        verdict = "caught"
    else:
        raise Fault(f"{case_dir / 'activity_check.log'}: activity check ended with exit {table.returncode}")
    return {"verdict": verdict, "detail": faults, "seconds": run["seconds"]}


# -----------------------------------------------------------------------------
# One case
# -----------------------------------------------------------------------------

def run_case(options, case):
    case_dir = Path(options.out) / case["label"]
    case_dir.mkdir(parents=True, exist_ok=True)
    runs = []
    caught_by = None
    for number, bench_args in enumerate(options.bench_runs, 1):
        name = TEST_ARG.search(bench_args).group(1)
        plusargs = shlex.split(bench_args) + options.period_args + force_plusargs(case)
        run = run_one(options, case, name, plusargs, case_dir / f"{number:02d}_{name}.log")
        runs.append(run)
        if run["verdict"] != "pass" and caught_by is None:
            caught_by = run
            if case["value"] == 0:
                break

    activity = None
    if case["value"] != 0:
        workload = [run for run in runs if run["name"] == "workload"]
        if not workload:
            raise Fault("the bench's runs hold no +test=workload, so the activity check cannot run")
        activity = activity_check(options, case, case_dir, workload[0]["log"])
    return {"case": case, "runs": runs, "caught_by": caught_by, "activity": activity}


# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------

def bench_cell(outcome):
    caught = outcome["caught_by"]
    if caught is None:
        word = "passed" if outcome["case"]["gate"] is None else "survived"
        return f"{word} {len(outcome['runs'])} runs"
    more = sum(run["verdict"] != "pass" for run in outcome["runs"]) - 1
    return f"caught by {caught['name']} ({caught['verdict']})" + (f", {more} more" if more else "")


def activity_cell(outcome):
    activity = outcome["activity"]
    if activity is None:
        return "-"
    if activity["verdict"] == "caught":
        faults = [fault for fault in activity["detail"] if " faults against " not in fault]
        return "caught: " + "; ".join(faults)
    return activity["verdict"]


def reach_cell(outcome):
    """Cycles in which the macro's own enable took the other level, over the runs."""
    reach = [run["reach"] for run in outcome["runs"] if run["reach"]]
    if outcome["case"]["gate"] is None:
        return "-"
    if not reach:
        return "no reach line"
    return str(sum(item["macro_other"] for item in reach))


def write_table(options, outcomes, path):
    rows = [("gate", "forced", "bench", "activity check", "opposite", "seconds")]
    for outcome in outcomes:
        case = outcome["case"]
        gate = GATES[case["gate"]] if case["gate"] is not None else "none"
        value = str(case["value"]) if case["value"] is not None else "-"
        if "error" in outcome:
            rows.append((gate, value, "error", "-", "-", "-"))
            continue
        seconds = sum(run["seconds"] for run in outcome["runs"])
        if outcome["activity"]:
            seconds += outcome["activity"]["seconds"]
        rows.append((gate, value, bench_cell(outcome), activity_cell(outcome), reach_cell(outcome),
                     f"{seconds:.0f}"))
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    point = ("the gate cell's enable latch (u_icg.enable_latched), which leaves ENA and the macro's own "
             "enable to the design." if options.point == "cell" else
             "the gate's enable port, which the simulator merges with the wrapper's ren or wen and so with "
             "the macro's own enable.")
    notes = (
        f"Generated by make rf-gate-force (scripts/rf_gate_force.py). Each gate is forced from time 0 at {point} "
        f"The bench's runs are those of design.json with {' '.join(options.period_args)}, in its order, and a "
        "forced-low case stops at the first run that fails. A run still going after "
        f"{options.timeout:.0f} s is stopped and counted as caught (hang). The activity check is that of "
        f"rf-activity-check against {options.activity_table}, made for forced-high cases only, on a workload "
        "run in the window of the case's own workload run. The opposite column counts the cycles in which "
        "the macro's own enable had the level opposite to the force, over the runs made, and seconds is the "
        "wall time of those runs."
    )
    lines = [
        "# " + "=" * 77,
        f"# {Path(path).name}",
        "# Forced register-file clock-gate enables against the bench",
        "# " + "=" * 77,
        *("# " + line for line in textwrap.wrap(notes, 77, break_on_hyphens=False)),
        "",
    ]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    Path(path).write_text("\n".join(lines) + "\n")


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def parse_gates(text):
    gates = []
    for word in text.split(","):
        if word.isdigit() and int(word) < len(GATES):
            gates.append(int(word))
        else:
            raise SystemExit(f"rf_gate_force: gate {word} is not 0 to {len(GATES) - 1}")
    return gates


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--simulate", required=True, help="simulation command, plusargs follow it")
    parser.add_argument("--out", required=True, help="folder of the logs")
    parser.add_argument("--table", required=True, help="table to write")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--activity-table", default="runs/rf_activity.txt")
    parser.add_argument("--period-ns", default="1.149")
    parser.add_argument("--point", choices=("cell", "port"), default="cell")
    parser.add_argument("--gates", default=",".join(str(gate) for gate in range(len(GATES))))
    parser.add_argument("--values", default="0,1")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=120.0, help="seconds of one run")
    options = parser.parse_args()

    design = json.loads(Path(options.design).read_text())
    options.bench_runs = design["bench"]["plusargs"]
    if not options.bench_runs or any(not TEST_ARG.search(args) for args in options.bench_runs):
        raise SystemExit(f"rf_gate_force: every run of {options.design} must name a +test")
    options.period_args = [f"+period_ns={options.period_ns}"]
    options.activity_run = ["+test=workload"] + options.period_args

    cases = [{"gate": None, "value": None, "point": options.point, "label": "unforced"}]
    for gate in parse_gates(options.gates):
        for value in (int(word) for word in options.values.split(",")):
            if value not in (0, 1):
                raise SystemExit(f"rf_gate_force: value {value} is not 0 or 1")
            cases.append({"gate": gate, "value": value, "point": options.point,
                          "label": f"gate{gate:02d}_{value}"})

    start = time.monotonic()
    outcomes = {}
    errors = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        futures = {pool.submit(run_case, options, case): case for case in cases}
        for future in concurrent.futures.as_completed(futures):
            case = futures[future]
            try:
                outcomes[case["label"]] = future.result()
            except Fault as fault:
                errors.append(f"{case['label']}: {fault}")
                outcomes[case["label"]] = {"case": case, "error": str(fault)}
                print(f"ERROR {case['label']}: {fault}", flush=True)
                continue
            outcome = outcomes[case["label"]]
            print(f"{case['label']:<10}  {bench_cell(outcome):<36}  {activity_cell(outcome)}", flush=True)

    ordered = [outcomes[case["label"]] for case in cases]
    write_table(options, ordered, options.table)
    print(f"wrote {options.table}: {len(cases)} cases, {len(errors)} errors, {time.monotonic() - start:.0f} s")

    failures = list(errors)
    reference = outcomes["unforced"]
    if "error" not in reference and (reference["caught_by"] or reference["activity"]["verdict"] != "passed"):
        failures.append(f"unforced: {bench_cell(reference)}, activity check {activity_cell(reference)}")
    for outcome in ordered:
        case = outcome["case"]
        if case["value"] == 0 and "error" not in outcome and outcome["caught_by"] is None:
            failures.append(f"{GATES[case['gate']]} forced low survives every run of the bench")
    for failure in failures:
        print(f"FAIL  rf gate force: {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
