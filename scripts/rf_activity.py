#!/usr/bin/env python3
# =============================================================================
# rf_activity.py
# Register-file port activity table and its check
# =============================================================================
"""Usage:
  rf_activity.py window WINDOW.log -o PLUSARGS
  rf_activity.py table --window-log WINDOW.log --log ACTIVITY.log -o TABLE [--check COMMITTED]

The monitor tests/rf_activity.sv counts in the workload's steady window, which
the bench prints only at the end of a run, so a first run gives the window and
a second one counts in it. With --check every port must keep the accesses of
the committed table, because the same seed gives the same function, and see
exactly as many clock edges as accesses: more waste power, fewer lose an
access. A run that did not pass, a missing or
unparsed line, an unknown enable or a missing port fails (exit 1).
"""

import argparse
import re
import sys

MACROS = [
    "u_agen.g_bank[0].u_record.u_macro",
    "u_agen.g_bank[1].u_record.u_macro",
    "u_agen.g_bank[2].u_record.u_macro",
    "u_agen.g_bank[3].u_record.u_macro",
    "u_fence_queue.u_payload_low.u_macro",
    "u_fence_queue.u_payload_high.u_macro",
    "u_commit.u_meta_a.u_macro",
    "u_replay.u_meta_b.u_macro",
]
PORTS = [(macro, kind) for macro in MACROS for kind in ("read", "write")]

RUN_LINE = re.compile(r"^run (\w+), seed (\d+), core_clk ([\d.]+) ns")
FIGURE_LINE = re.compile(r"^FIGURE (window_start_ns|window_end_ns) (-?\d+)$")
MONITOR_LINE = re.compile(r"^rf_activity (.*)$")
WINDOW_WORDS = re.compile(r"^window (\d+) (\d+) (\d+)$")
PORT_WORDS = re.compile(r"^port (\S+) (read|write) (\d+) (\d+) (\d+)$")
DONE_WORDS = re.compile(r"^done (\d+) ports$")


class Fault(Exception):
    pass


# -----------------------------------------------------------------------------
# Simulation logs
# -----------------------------------------------------------------------------

def read_bench_log(path):
    """Run line, window figures and verdict of one run of the bench."""
    try:
        lines = open(path).read().splitlines()
    except OSError as fault:
        raise Fault(f"{path}: {fault.strerror}")

    run = None
    figures = {}
    verdicts = []
    for line in lines:
        match = RUN_LINE.match(line)
        if match:
            run = {"test": match.group(1), "seed": int(match.group(2)), "period_ns": float(match.group(3))}
        match = FIGURE_LINE.match(line)
        if match:
            if match.group(1) in figures:
                raise Fault(f"{path}: FIGURE {match.group(1)} printed twice")
            figures[match.group(1)] = int(match.group(2))
        if line in ("BENCH PASS", "BENCH FAIL"):
            verdicts.append(line)

    if run is None:
        raise Fault(f"{path}: no run line from the bench")
    if run["test"] != "workload":
        raise Fault(f"{path}: the bench ran {run['test']}, not workload")
    if verdicts != ["BENCH PASS"]:
        raise Fault(f"{path}: the bench did not end with a single BENCH PASS ({', '.join(verdicts) or 'no verdict'})")
    for name in ("window_start_ns", "window_end_ns"):
        if name not in figures:
            raise Fault(f"{path}: no FIGURE {name}")
    if figures["window_end_ns"] <= figures["window_start_ns"]:
        raise Fault(f"{path}: the window ends at {figures['window_end_ns']} ns, before it starts")
    return run, figures, lines


def read_monitor(path, lines):
    """Window and port counts that the monitor printed at the end of a run."""
    window = None
    counts = {}
    done = None
    for number, line in enumerate(lines, 1):
        match = MONITOR_LINE.match(line)
        if not match:
            continue
        if done is not None:
            raise Fault(f"{path}:{number}: monitor line after its last one: {line}")
        words = match.group(1)
        window_match = WINDOW_WORDS.match(words)
        port_match = PORT_WORDS.match(words)
        done_match = DONE_WORDS.match(words)
        if window_match and window is None:
            window = tuple(int(value) for value in window_match.groups())
        elif port_match:
            port = (port_match.group(1), port_match.group(2))
            if port not in PORTS:
                raise Fault(f"{path}:{number}: unknown port {port[0]} {port[1]}")
            if port in counts:
                raise Fault(f"{path}:{number}: port {port[0]} {port[1]} printed twice")
            accesses, edges, unknown = (int(value) for value in port_match.groups()[2:])
            if unknown:
                raise Fault(f"{path}:{number}: {port[0]} {port[1]} had an unknown enable at {unknown} edges")
            counts[port] = {"accesses": accesses, "edges": edges}
        elif done_match:
            done = int(done_match.group(1))
        else:
            raise Fault(f"{path}:{number}: unparsed monitor line: {line}")

    if window is None:
        raise Fault(f"{path}: the monitor printed no window")
    if done is None:
        raise Fault(f"{path}: the monitor did not finish")
    missing = [f"{macro} {kind}" for macro, kind in PORTS if (macro, kind) not in counts]
    if missing:
        raise Fault(f"{path}: no count of {', '.join(missing)}")
    if done != len(PORTS):
        raise Fault(f"{path}: the monitor reports {done} ports, expected {len(PORTS)}")
    if window[2] == 0:
        raise Fault(f"{path}: no core_clk cycle in the window")
    return window, counts


def read_activity(window_log, activity_log):
    _, first_figures, _ = read_bench_log(window_log)
    run, figures, lines = read_bench_log(activity_log)
    window, counts = read_monitor(activity_log, lines)

    given = (first_figures["window_start_ns"], first_figures["window_end_ns"])
    if (figures["window_start_ns"], figures["window_end_ns"]) != given:
        raise Fault(f"{activity_log}: window {figures['window_start_ns']} to {figures['window_end_ns']} ns, "
                    f"the first run gave {given[0]} to {given[1]} ns")
    if window[:2] != given:
        raise Fault(f"{activity_log}: the monitor counted from {window[0]} to {window[1]} ns, "
                    f"the first run gave {given[0]} to {given[1]} ns")
    return {"run": run, "start_ns": window[0], "end_ns": window[1], "cycles": window[2], "counts": counts}


# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------

COLUMNS = ["macro instance", "port", "accesses", "edges", "accesses/cycle", "edges/cycle"]
MACRO_WIDTH = max(len(COLUMNS[0]), max(len(macro) for macro in MACROS))
ROW_FORMAT = f"{{:<{MACRO_WIDTH}}}  {{:<5}}  {{:>8}}  {{:>8}}  {{:>14}}  {{:>11}}"
TABLE_ROW = re.compile(r"^(\S+)\s+(read|write)\s+(\d+)\s+(\d+)\s+(\d+\.\d+)\s+(\d+\.\d+)$")
TABLE_KEY = re.compile(r"^(window_start_ns|window_end_ns|window_cycles)\s+(\d+)$")


def write_table(activity, path):
    run = activity["run"]
    cycles = activity["cycles"]
    lines = [
        "# " + "=" * 77,
        "# rf_activity.txt",
        "# Register-file port activity in the workload window",
        "# " + "=" * 77,
        "# Generated by make rf-activity (scripts/rf_activity.py) from the simulation of",
        f"# +test=workload +period_ns={run['period_ns']:.3f}, seed {run['seed']} (the bench's default). Accesses are",
        "# core_clk edges with the port's enable high, edges are rising edges at the",
        "# macro's own clock pin.",
        "",
        f"window_start_ns  {activity['start_ns']}",
        f"window_end_ns    {activity['end_ns']}",
        f"window_cycles    {cycles}",
        "",
        ROW_FORMAT.format(*COLUMNS),
    ]
    for macro, kind in PORTS:
        count = activity["counts"][(macro, kind)]
        lines.append(ROW_FORMAT.format(macro, kind, count["accesses"], count["edges"],
                                       f"{count['accesses'] / cycles:.4f}", f"{count['edges'] / cycles:.4f}"))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def read_table(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as fault:
        raise Fault(f"{path}: {fault.strerror}")

    keys = {}
    counts = {}
    header = False
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        key_match = TABLE_KEY.match(text)
        row_match = TABLE_ROW.match(text)
        if key_match and key_match.group(1) not in keys:
            keys[key_match.group(1)] = int(key_match.group(2))
        elif text.split() == "macro instance port accesses edges accesses/cycle edges/cycle".split() and not header:
            header = True
        elif row_match and header and (row_match.group(1), row_match.group(2)) in PORTS:
            port = (row_match.group(1), row_match.group(2))
            if port in counts:
                raise Fault(f"{path}:{number}: port {port[0]} {port[1]} listed twice")
            counts[port] = {"accesses": int(row_match.group(3)), "edges": int(row_match.group(4))}
        else:
            raise Fault(f"{path}:{number}: unparsed line: {text}")

    for key in ("window_start_ns", "window_end_ns", "window_cycles"):
        if key not in keys:
            raise Fault(f"{path}: no {key} line")
    missing = [f"{macro} {kind}" for macro, kind in PORTS if (macro, kind) not in counts]
    if missing:
        raise Fault(f"{path}: no row of {', '.join(missing)}")
    return keys, counts


def check(activity, path):
    """Faults of the run against the committed table, one line each."""
    keys, committed = read_table(path)
    faults = []
    if keys["window_cycles"] != activity["cycles"]:
        faults.append(f"window of {activity['cycles']} cycles, the table's has {keys['window_cycles']}")
    for macro, kind in PORTS:
        now = activity["counts"][(macro, kind)]
        before = committed[(macro, kind)]
        if now["accesses"] != before["accesses"]:
            faults.append(f"{macro} {kind}: {now['accesses']} accesses, the table has {before['accesses']}")
        if now["edges"] != now["accesses"]:
            faults.append(f"{macro} {kind}: {now['edges']} clock edges for {now['accesses']} accesses")
    return faults


# -----------------------------------------------------------------------------
# Commands
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    window_command = commands.add_parser("window", help="plusargs of the window, from a first run")
    window_command.add_argument("log")
    window_command.add_argument("-o", "--output", required=True, help="file of plusargs to write")
    table_command = commands.add_parser("table", help="table of a run with the window")
    table_command.add_argument("--window-log", required=True, help="log of the first run")
    table_command.add_argument("--log", required=True, help="log of the run with the window")
    table_command.add_argument("-o", "--output", required=True, help="table to write")
    table_command.add_argument("--check", metavar="TABLE", help="committed table to compare with")
    args = parser.parse_args()

    try:
        if args.command == "window":
            _, figures, _ = read_bench_log(args.log)
            with open(args.output, "w") as handle:
                handle.write(f"+rf_window_start_ns={figures['window_start_ns']} "
                             f"+rf_window_end_ns={figures['window_end_ns']}\n")
            print(f"window {figures['window_start_ns']} to {figures['window_end_ns']} ns, from {args.log}")
            return 0
        activity = read_activity(args.window_log, args.log)
        write_table(activity, args.output)
        faults = check(activity, args.check) if args.check else []
    except Fault as fault:
        print(f"FAIL  rf activity: {fault}")
        return 1

    print(f"wrote {args.output}: {len(PORTS)} ports, window {activity['start_ns']} to {activity['end_ns']} ns, "
          f"{activity['cycles']} cycles")
    if not args.check:
        return 0
    for fault in faults:
        print(f"FAIL  rf activity: {fault}")
    if faults:
        print(f"FAIL  rf activity: {len(faults)} faults against {args.check}")
        return 1
    print(f"pass  rf activity: accesses as in {args.check}, clock edges equal to accesses at every port")
    return 0


if __name__ == "__main__":
    sys.exit(main())
