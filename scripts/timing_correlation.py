#!/usr/bin/env python3
# =============================================================================
# timing_correlation.py
# Flow and sign-off slack on sign-off's worst endpoints
# =============================================================================

"""Joins sign-off's slack on its worst setup and hold endpoints with the paths
that scripts/timing_correlation.tcl times on the flow's SPEF and on sign-off's.
Exits 1 on a file that is missing, cut short or not understood, and on an
endpoint that is not found in every source."""

import argparse
import json
import os
import re
import sys

SETUP_CORNER = "SS"
HOLD_CORNER = "FF"
SCENES = {"max": "slow", "min": "fast"}
# Sign-off's reports give 4 decimals in ns, the sessions 6
REPORT_TOLERANCE_NS = 0.00006
ROUNDING_NS = 0.00016
SESSION_TOLERANCE_NS = 0.000002


class Unreadable(Exception):
    pass


def ps(value):
    return None if value is None else value * 1000.0


# -----------------------------------------------------------------------------
# Sign-off's endpoint slacks
# -----------------------------------------------------------------------------

def read_slacks(path, side):
    """Worst slack of each endpoint on one side, with its check and start."""
    if not os.path.isfile(path):
        raise Unreadable(f"{path} is missing")
    found = {}
    ended = False
    worst = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "end":
                ended = True
            elif fields[0] == "worst" and len(fields) == 3 and fields[1] == side:
                worst = float(fields[2])
            elif fields[0] == "slack" and fields[1] == side:
                if len(fields) != 7:
                    raise Unreadable(f"{path}:{number}: slack line with {len(fields)} fields")
                try:
                    slack = float(fields[4])
                except ValueError:
                    raise Unreadable(f"{path}:{number}: slack '{fields[4]}' is not a number")
                endpoint = fields[5]
                if endpoint not in found or slack < found[endpoint]["slack"]:
                    found[endpoint] = {"slack": slack, "check": fields[2], "start": fields[6]}
    if not ended:
        raise Unreadable(f"{path} is cut short (no end line)")
    if not found or worst is None:
        raise Unreadable(f"{path} holds no {side} slack")
    if abs(min(entry["slack"] for entry in found.values()) - worst) > 1e-9:
        raise Unreadable(f"{path}: the worst {side} slack {worst} is no endpoint's")
    return found


# -----------------------------------------------------------------------------
# Path reports
# -----------------------------------------------------------------------------

NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")
EDGE_LINE = re.compile(r"^clock \S+ \((rise|fall) edge\)$")


def columns_of(header):
    return [(match.group(0), match.end()) for match in re.finditer(r"\S+", header) if match.group(0) != "Description"]


def split_line(line, columns, where):
    """Values by column name, and the description after them."""
    values = {}
    description = ""
    for token in re.finditer(r"\S+", line):
        if not NUMBER.fullmatch(token.group(0)):
            description = line[token.start():].strip()
            break
        name, end = min(columns, key=lambda column: abs(column[1] - token.end()))
        if abs(end - token.end()) > 1 or name in values:
            raise Unreadable(f"{where}: value {token.group(0)} stands under no column: {line.strip()}")
        values[name] = float(token.group(0))
    edge = None
    if description[:2] in ("^ ", "v "):
        edge = description[0]
        description = description[2:].strip()
    return values, edge, description


def pin_of(description):
    return description.split()[0] if description else ""


class Path:
    """One path of a full_clock_expanded report, times in ns."""

    def __init__(self, lines, where, input_pins):
        self.where = where
        head = {}
        for line in lines:
            match = re.match(r"^(Startpoint|Endpoint|Path Group|Path Type): (.*)$", line)
            if match:
                head[match.group(1)] = match.group(2)
        for key in ("Startpoint", "Endpoint", "Path Type"):
            if key not in head:
                raise Unreadable(f"{where}: path without '{key}'")
        self.start = head["Startpoint"].split()[0]
        self.start_is_port = "(input port" in head["Startpoint"]
        self.group = head.get("Path Group", "")
        self.side = head["Path Type"].strip()
        if self.side not in ("max", "min"):
            raise Unreadable(f"{where}: path type '{self.side}'")

        rules = [index for index, line in enumerate(lines) if re.match(r"^-{20,}$", line.strip())]
        if len(rules) < 3 or rules[0] == 0:
            raise Unreadable(f"{where}: path table is cut short")
        columns = columns_of(lines[rules[0] - 1])
        if not {"Delay", "Time"} <= {name for name, _ in columns}:
            raise Unreadable(f"{where}: no Delay and Time columns in '{lines[rules[0] - 1].strip()}'")

        # Each line's time is the last one's plus its delay, to the reports' rounding
        arrival_side, required_side = [], []
        current = arrival_side
        self.arrival = self.required = self.slack = None
        time = 0.0
        for line in lines[rules[0] + 1:rules[1]]:
            if not line.strip():
                continue
            values, edge, description = split_line(line, columns, where)
            if description == "data arrival time":
                self.arrival = values.get("Time")
                current = required_side
                time = 0.0
                continue
            if description == "data required time":
                self.required = values.get("Time")
                break
            if "Time" not in values or "Delay" not in values:
                raise Unreadable(f"{where}: line without a delay and time: {line.strip()}")
            if abs(time + values["Delay"] - values["Time"]) > ROUNDING_NS:
                raise Unreadable(f"{where}: time {values['Time']} does not follow from the line before: {line.strip()}")
            time = values["Time"]
            current.append((values, edge, description))
        for line in lines[rules[2] + 1:]:
            match = re.match(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)\s*$", line)
            if match:
                self.slack = float(match.group(1))
                break
        if self.arrival is None or self.required is None or self.slack is None or not arrival_side:
            raise Unreadable(f"{where}: path to {head['Endpoint']} is cut short")
        self.end = pin_of(arrival_side[-1][2])
        self.end_edge = arrival_side[-1][1]
        self._split(arrival_side, required_side, input_pins)

    def _split(self, arrival_side, required_side, input_pins):
        where = f"{self.where} (path to {self.end})"

        # Launch edge and latency, at the register's clock pin or, for an
        # input, at the reference of its external delay
        self.launch_edge = 0.0
        if EDGE_LINE.match(arrival_side[0][2]):
            self.launch_edge = arrival_side[0][0]["Time"]
        data_from = None
        for index, (values, edge, description) in enumerate(arrival_side):
            if self.start_is_port and description == "input external delay":
                self.launch = values["Time"] - values.get("Delay", 0.0) - self.launch_edge
                data_from = index
                break
            if not self.start_is_port and edge and pin_of(description).startswith(self.start + "/"):
                self.launch = values["Time"] - self.launch_edge
                data_from = index + 1
                break
        if data_from is None:
            raise Unreadable(f"{where}: the start {self.start} is not on the path")
        self.data = self.arrival - self.launch_edge - self.launch

        # Net and cell delays and the loads of the data path, where the report
        # lists the input pins: a line with a load is a driver
        self.net = self.cell = self.load = None
        if input_pins:
            self.net = self.cell = self.load = 0.0
            for values, edge, description in arrival_side[data_from:]:
                if not edge:
                    continue
                if "Cap" in values:
                    self.cell += values["Delay"]
                    self.load += values["Cap"]
                else:
                    self.net += values["Delay"]

        # Capture edge and latency at the last pin of the capture clock path;
        # none where the check ignores the clock's latency
        self.capture_edge = 0.0
        self.capture = None
        for values, edge, description in required_side:
            if EDGE_LINE.match(description):
                self.capture_edge = values["Time"]
            elif edge:
                self.capture = values["Time"] - self.capture_edge
        self.other = self.required - self.capture_edge - (self.capture or 0.0)

        computed = self.required - self.arrival if self.side == "max" else self.arrival - self.required
        if abs(computed - self.slack) > ROUNDING_NS:
            raise Unreadable(f"{where}: slack {self.slack} does not follow from its times")


def read_paths(text, where, input_pins):
    """Every path of a report; the text must end with a whole path."""
    lines = text.split("\n")
    starts = [index for index, line in enumerate(lines) if line.startswith("Startpoint: ")]
    paths = []
    for number, start in enumerate(starts):
        stop = starts[number + 1] if number + 1 < len(starts) else len(lines)
        paths.append(Path(lines[start:stop], f"{where}:{start + 1}", input_pins))
    return paths


def read_signoff_report(path):
    if not os.path.isfile(path):
        raise Unreadable(f"{path} is missing")
    with open(path) as handle:
        text = handle.read()
    paths = read_paths(text, path, input_pins=False)
    if not paths:
        raise Unreadable(f"{path} holds no path")
    return paths


# -----------------------------------------------------------------------------
# Step 1: endpoints
# -----------------------------------------------------------------------------

def endpoints(arguments):
    folder = arguments.signoff
    timing = os.path.join(folder, "timing")

    setup = read_slacks(os.path.join(timing, "func", SETUP_CORNER, "sta.tsv"), "max")
    hold = {"func": read_slacks(os.path.join(timing, "func", HOLD_CORNER, "sta.tsv"), "min")}
    if not arguments.no_shift:
        hold["shift"] = read_slacks(os.path.join(timing, "shift", HOLD_CORNER, "sta.tsv"), "min")

    rows = []
    for endpoint, entry in sorted(setup.items(), key=lambda item: (item[1]["slack"], item[0]))[:arguments.count]:
        rows.append({"mode": "func", "side": "max", "endpoint": endpoint, **entry})

    # An endpoint is timed in shift only where shift gives it less slack
    candidates = []
    for endpoint, entry in hold["func"].items():
        candidates.append(("func", endpoint, entry))
    for endpoint, entry in hold.get("shift", {}).items():
        func = hold["func"].get(endpoint)
        if func is None or entry["slack"] < func["slack"] - 1e-7:
            candidates.append(("shift", endpoint, entry))
    candidates.sort(key=lambda item: (item[2]["slack"], item[1], item[0]))
    chosen = set()
    for mode, endpoint, entry in candidates:
        if endpoint in chosen:
            continue
        chosen.add(endpoint)
        rows.append({"mode": mode, "side": "min", "endpoint": endpoint, **entry})
        if len(chosen) == arguments.count:
            break
    shift_equal = sum(1 for row in rows if row["side"] == "min" and row["endpoint"] in hold.get("shift", {})
                      and abs(hold["shift"][row["endpoint"]]["slack"] - row["slack"]) <= 1e-7)

    # Sign-off's own full paths, where its reports hold them
    reports = {}
    for mode, side in sorted({(row["mode"], row["side"]) for row in rows}):
        corner = SETUP_CORNER if side == "max" else HOLD_CORNER
        name = "setup.rpt" if side == "max" else "hold.rpt"
        path = os.path.join(timing, mode, corner, name)
        paths = read_signoff_report(path)
        worst = min(entry["slack"] for entry in (setup if side == "max" else hold[mode]).values())
        if not any(abs(found.slack - worst) <= REPORT_TOLERANCE_NS for found in paths):
            raise Unreadable(f"{path} lacks the worst path ({worst * 1000:.1f} ps); it is cut short or of another run")
        reports[(mode, side)] = {}
        for found in paths:
            if found.side != side:
                raise Unreadable(f"{path}: a {found.side} path in the {side} report")
            if found.end not in reports[(mode, side)] or found.slack < reports[(mode, side)][found.end].slack:
                reports[(mode, side)][found.end] = found

    for row in rows:
        found = reports[(row["mode"], row["side"])].get(row["endpoint"])
        row["report"] = None
        if found is not None:
            if abs(found.slack - row["slack"]) > REPORT_TOLERANCE_NS:
                raise Unreadable(f"sign-off's report gives {row['endpoint']} {found.slack} ns and its table {row['slack']} ns")
            row["report"] = {key: getattr(found, key) for key in
                             ("arrival", "launch", "capture", "data", "other", "group", "start")}

    # Sign-off's own extraction of each corner, for the sessions on its SPEF
    for corner in (SETUP_CORNER, HOLD_CORNER):
        spef = os.path.join(folder, "parasitics", f"{corner}.spef")
        if not os.path.isfile(spef) or os.path.getsize(spef) == 0:
            raise Unreadable(f"{spef} is missing or empty")

    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "endpoints.tsv"), "w") as handle:
        handle.write("mode\tside\tscene\tendpoint\n")
        for row in rows:
            handle.write(f"{row['mode']}\t{row['side']}\t{SCENES[row['side']]}\t{row['endpoint']}\n")
    summary = {"signoff": os.path.abspath(folder), "count": arguments.count,
               "shift": not arguments.no_shift, "shift_equal": shift_equal, "rows": rows}
    with open(os.path.join(arguments.out, "signoff.json"), "w") as handle:
        json.dump(summary, handle, indent=1)
    print(f"timing correlation: {len(rows)} endpoints, "
          f"{sum(1 for row in rows if row['report'])} with sign-off's full path")


# -----------------------------------------------------------------------------
# Step 2: table
# -----------------------------------------------------------------------------

def read_session(path):
    """Paths of one session by (side, endpoint): the worst path to each."""
    if not os.path.isfile(path):
        raise Unreadable(f"{path} is missing")
    with open(path) as handle:
        text = handle.read()
    if not text.rstrip().endswith("\nend"):
        raise Unreadable(f"{path} is cut short (no end line)")
    match = re.match(r"mode (\S+)\ncorner (\S+)\nspef (\S+)\nendpoints (\d+)\n", text)
    if not match:
        raise Unreadable(f"{path} has no session header")
    blocks = re.split(r"^==== ", text.rstrip()[:-len("end")], flags=re.M)[1:]
    if len(blocks) != int(match.group(4)):
        raise Unreadable(f"{path} holds {len(blocks)} endpoints of {match.group(4)}")
    found = {}
    for block in blocks:
        head, _, body = block.partition("\n")
        fields = re.match(r"^endpoint (\S+) side (max|min) slack (-?\d+\.\d+)$", head)
        if not fields:
            raise Unreadable(f"{path}: unreadable endpoint line '{head}'")
        endpoint, side, slack = fields.groups()
        paths = [found_path for found_path in read_paths(body, f"{path} ({endpoint})", input_pins=True)
                 if found_path.end == endpoint]
        worst = [found_path for found_path in paths if abs(found_path.slack - float(slack)) <= SESSION_TOLERANCE_NS]
        if not worst:
            raise Unreadable(f"{path}: no reported path to {endpoint} has its slack {slack} ns")
        found[(side, endpoint)] = worst[0]
    return match.group(1), match.group(2), match.group(3), found


def read_stage_slacks(path):
    """Slack of each endpoint that a layout stage's path report lists, in ps."""
    if not os.path.isfile(path):
        raise Unreadable(f"{path} is missing")
    with open(path) as handle:
        text = handle.read()
    found = {}
    for block in re.split(r"^Startpoint: ", text, flags=re.M)[1:]:
        pins = re.findall(r"^.*\s[v^] (\S+) .*$", block.split("data arrival time")[0], flags=re.M)
        slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, flags=re.M)
        if not pins or not slack:
            raise Unreadable(f"{path}: a path without its endpoint or slack")
        value = float(slack.group(1))
        found[pins[-1]] = min(value, found.get(pins[-1], value))
    if not found:
        raise Unreadable(f"{path} holds no path")
    return found


def read_constraints(path):
    """Derates and the port budgets' reference pins of an SDC as read."""
    if not os.path.isfile(path):
        raise Unreadable(f"{path} is missing")
    derates, references = set(), {}
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    for line in text.split("\n"):
        if line.startswith("set_timing_derate"):
            derates.add(" ".join(line.split()))
        match = re.search(r"-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{(\S+)\}\]", line)
        if match:
            references.setdefault(match.group(1), set()).add(match.group(2))
    if not derates:
        raise Unreadable(f"{path} holds no derate")
    return derates, references


def number(value, width=8):
    return f"{'-':>{width}}" if value is None else f"{value:>{width}.1f}"


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


PARTS = ("launch", "net", "cell", "input", "capture", "other")


def contributions(side, flow, other):
    """The parts of one slack less another, each as it moves the slack, in ps."""
    sign = 1.0 if side == "max" else -1.0
    return {key: ps(value) for key, value in {
        "launch": -sign * (flow.launch - other.launch),
        "net": -sign * (flow.net - other.net),
        "cell": -sign * (flow.cell - other.cell),
        "input": -sign * ((flow.data - flow.net - flow.cell) - (other.data - other.net - other.cell)),
        "capture": sign * ((flow.capture or 0.0) - (other.capture or 0.0)),
        "other": sign * (flow.other - other.other),
    }.items()}


def statistics(width, columns):
    picks = (("mean", lambda values: sum(values) / len(values)), ("least", min), ("most", max))
    return [f"{name:<{width}}" + "".join(number(pick(values)) if values else number(None) for values in columns)
            for name, pick in picks]


def side_section(side, rows, sessions, stage):
    name = "Setup" if side == "max" else "Hold"
    corner = "the slow corner (SS)" if side == "max" else "the fast corner (FF)"
    width = max(len(row["endpoint"]) for row in rows) + 2
    out = []
    heading = f"{name} at {corner}: sign-off's {len(rows)} worst endpoints"
    out += [heading, "-" * len(heading), ""]

    # Slack, arrival and latencies
    groups = (("slack", ("so", "stage", "a", "b")), ("data arrival", ("so", "a", "b")),
              ("launch latency", ("so", "a", "b")), ("capture latency", ("so", "a", "b")))
    head1 = f"{'':<{width}}{'':<14}" + "  ".join(f"{title:^{8 * len(keys)}}" for title, keys in groups)
    head2 = f"{'endpoint':<{width}}{'check':<14}" + "  ".join(
        "".join(f"{key:>8}" for key in keys) for _, keys in groups)
    out += [head1.rstrip(), head2, "-" * len(head2)]
    differ = []
    for row in rows:
        flow = sessions[(row["mode"], "flow")][(side, row["endpoint"])]
        own = sessions[(row["mode"], "signoff")][(side, row["endpoint"])]
        report = row["report"] or {}
        check = row["check"] if row["mode"] == "func" else f"{row['check']} ({row['mode']})"
        values = [(ps(row["slack"]), stage.get(row["endpoint"]), ps(flow.slack), ps(own.slack)),
                  (ps(report.get("arrival")), ps(flow.arrival), ps(own.arrival)),
                  (ps(report.get("launch")), ps(flow.launch), ps(own.launch)),
                  (ps(report.get("capture")), ps(flow.capture), ps(own.capture))]
        mark = ""
        if flow.start != own.start or flow.end_edge != own.end_edge:
            mark = "*"
            differ.append(f"  {row['endpoint']}: (a) from {flow.start} ({flow.end_edge} at the end), "
                          f"(b) from {own.start} ({own.end_edge})")
        if instance_of(row["start"]) != own.start:
            mark = "*"
            differ.append(f"  {row['endpoint']}: sign-off from {instance_of(row['start'])}, (b) from {own.start}")
        out.append(f"{row['endpoint'] + mark:<{width}}{check:<14}" + "  ".join(
            "".join(number(value) for value in group) for group in values))
    out.append("")
    out.append("'stage' is the finish stage's own report, for the endpoints that it lists.")
    if differ:
        out.append("* The worst path to these endpoints starts elsewhere or ends on the other edge:")
        out += differ
    out.append("")

    # Split of the flow's slack less sign-off's
    out.append(f"The flow's {name.lower()} slack less sign-off's (a - so), split in ps of slack; positive where the")
    out.append("flow sees more. a - b is the share of the extraction, split by where it acts on the path (launch")
    out.append("and capture clock latency, data path net and cell delay, input delay, and the rest of the required")
    out.append("time: uncertainty, pessimism removal, library setup or hold time). b - so is what is left when")
    out.append("both time the same SPEF. Loads are the summed capacitance of the data path's nets.")
    out.append("")
    keys = ("a - so", "b - so", "a - b") + PARTS
    head = f"{'endpoint':<{width}}" + "".join(f"{key:>8}" for key in keys[:3]) + "  |" + \
        "".join(f"{key:>8}" for key in PARTS) + "  |" + f"{'load a':>8}{'load b':>8}"
    out += [head, "-" * len(head)]
    columns = {key: [] for key in keys}
    for row in rows:
        flow = sessions[(row["mode"], "flow")][(side, row["endpoint"])]
        own = sessions[(row["mode"], "signoff")][(side, row["endpoint"])]
        same = flow.start == own.start and flow.end_edge == own.end_edge
        whole = {"a - so": ps(flow.slack - row["slack"]), "b - so": ps(own.slack - row["slack"]),
                 "a - b": ps(flow.slack - own.slack)}
        parts = contributions(side, flow, own)
        if abs(sum(parts.values()) - whole["a - b"]) > 0.05:
            raise Unreadable(f"{row['endpoint']}: the parts of a - b do not add up")
        for key in whole:
            columns[key].append(whole[key])
        if same:
            for key in PARTS:
                columns[key].append(parts[key])
        else:
            parts = {key: None for key in PARTS}
        out.append(f"{row['endpoint']:<{width}}" + "".join(number(whole[key]) for key in keys[:3]) + "  |"
                   + "".join(number(parts[key]) for key in PARTS) + "  |" + number(flow.load) + number(own.load))
    out.append("-" * len(head))
    for line in statistics(width, [columns[key] for key in keys]):
        out.append(line[:width + 24] + "  |" + line[width + 24:])
    out.append("")
    out.append("Parts are left out ('-') where (a) and (b) take different paths to the endpoint.")

    worst_so = min(rows, key=lambda row: row["slack"])
    worst_flow = min(rows, key=lambda row: sessions[(row["mode"], "flow")][(side, row["endpoint"])].slack)
    listed = [row for row in rows if row["endpoint"] in stage]
    out.append(f"Worst at sign-off: {worst_so['endpoint']}, {ps(worst_so['slack']):.1f} ps. Worst on the flow's SPEF:"
               f" {worst_flow['endpoint']}, "
               f"{ps(sessions[(worst_flow['mode'], 'flow')][(side, worst_flow['endpoint'])].slack):.1f} ps.")
    if listed:
        worst_stage = min(listed, key=lambda row: stage[row["endpoint"]])
        out.append(f"Worst of these in the finish stage's report: {worst_stage['endpoint']}, "
                   f"{stage[worst_stage['endpoint']]:.1f} ps ({len(listed)} of {len(rows)} listed there).")
    out.append(f"Sign-off's reports hold the full path of {sum(1 for row in rows if row['report'])} of these endpoints.")
    out.append("")
    return out


def table(arguments):
    with open(os.path.join(arguments.work, "signoff.json")) as handle:
        summary = json.load(handle)
    rows = summary["rows"]
    modes = sorted({row["mode"] for row in rows})

    sessions, spefs = {}, {}
    for mode, side in sorted({(row["mode"], row["side"]) for row in rows}):
        corner = SCENES[side]
        for source in ("flow", "signoff"):
            path = os.path.join(arguments.work, f"paths_{mode}_{corner}_{source}.txt")
            read_mode, read_corner, spef, found = read_session(path)
            if (read_mode, read_corner) != (mode, corner):
                raise Unreadable(f"{path} is of mode {read_mode} at the {read_corner} corner")
            sessions.setdefault((mode, source), {}).update(found)
            spefs.setdefault(source, []).append(spef)
    for row in rows:
        for source in ("flow", "signoff"):
            if (row["side"], row["endpoint"]) not in sessions[(row["mode"], source)]:
                raise Unreadable(f"the {source} SPEF session of {row['mode']} lacks {row['endpoint']}")
    stages = {"max": read_stage_slacks(arguments.stage_setup), "min": read_stage_slacks(arguments.stage_hold)}

    constraints = {}
    for mode, side in sorted({(row["mode"], row["side"]) for row in rows}):
        corner = SETUP_CORNER if side == "max" else HOLD_CORNER
        constraints[f"sign-off {mode} {corner}"] = read_constraints(
            os.path.join(summary["signoff"], "timing", mode, corner, "effective.sdc"))
        for source, label in (("flow", "a"), ("signoff", "b")):
            constraints[f"({label}) {mode} {SCENES[side]}"] = read_constraints(
                os.path.join(arguments.work, f"constraints_{mode}_{SCENES[side]}_{source}.sdc"))

    title = "Timing correlation of the routed base with sign-off"
    out = ["=" * 100, title, "=" * 100, ""]
    out.append(f"Generated by: {arguments.command}")
    out.append("(scripts/timing_correlation.tcl in OpenROAD, joined by scripts/timing_correlation.py)")
    out.append("")
    out.append(f"Sign-off output      {summary['signoff']}")
    out.append(f"Layout               {arguments.def_file}")
    out.append(f"(a) flow's SPEF      {', '.join(sorted(set(spefs['flow'])))}")
    out.append(f"(b) sign-off's SPEF  {', '.join(sorted(set(spefs['signoff'])))}")
    out.append("")
    out.append("Times in ps, loads in fF. 'so' is sign-off. (a) and (b) time setup in one OpenROAD session at")
    out.append("the slow corner and hold in one at the fast corner, with the Liberty of the flow's scenes (SS or")
    out.append("FF, register files typical) and the committed SDC. They differ only in the SPEF.")
    out.append("Latencies are clock arrivals, from the clock edge, at the launching register (for an input, at")
    out.append("its budget's reference pin) and at the capturing register (for an output, at its reference")
    out.append("pin); '-' where the check ignores clock latency. Sign-off's reports hold full paths for the five")
    out.append("worst paths of each path group alone, so its arrival and latencies are '-' for the others.")
    out.append("")

    for side in ("max", "min"):
        chosen = [row for row in rows if row["side"] == side]
        if chosen:
            out += side_section(side, chosen, sessions, stages[side])

    if summary["shift"]:
        if any(row["mode"] == "shift" for row in rows):
            out.append("Hold checks of shift mode that are worse than the functional ones are marked '(shift)'.")
        else:
            out.append("Shift mode's hold at FF was read too. No endpoint among the worst has less hold slack in")
            out.append(f"shift than in functional mode ({summary['shift_equal']} of them have the same slack in both).")
    else:
        out.append("Shift mode was not read.")
    out.append("")

    heading = "Constraints as read"
    out += [heading, "-" * len(heading), ""]
    reference = constraints[f"sign-off func {SETUP_CORNER}"][0]
    out.append(f"Derates of sign-off's functional mode at {SETUP_CORNER}:")
    out += [f"  {line}" for line in sorted(reference)]
    for label, (derates, _) in constraints.items():
        state = "the same" if derates == reference else "other: " + "; ".join(sorted(derates ^ reference))
        out.append(f"{label:<22}derates {state}")
    out.append("")
    out.append("Reference pins of the port budgets, by clock:")
    for label, (_, references) in constraints.items():
        for clock, pins in sorted(references.items()):
            out.append(f"  {label:<22}{clock:<10}{' '.join(sorted(pins))}")
    out.append("")

    with open(arguments.output, "w") as handle:
        handle.write("\n".join(out))
    print("\n".join(out))


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    steps = parser.add_subparsers(dest="step", required=True)
    first = steps.add_parser("endpoints")
    first.add_argument("--signoff", required=True, help="sign-off output folder")
    first.add_argument("--count", type=int, default=20)
    first.add_argument("--no-shift", action="store_true", help="leave shift mode's hold out")
    first.add_argument("--out", required=True, help="work folder")
    second = steps.add_parser("table")
    second.add_argument("--work", required=True)
    second.add_argument("--def", dest="def_file", required=True)
    second.add_argument("--stage-setup", required=True, help="the finish stage's setup path report")
    second.add_argument("--stage-hold", required=True, help="the finish stage's hold path report")
    second.add_argument("--command", required=True, help="the command that made the table, for its header")
    second.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()
    try:
        endpoints(arguments) if arguments.step == "endpoints" else table(arguments)
    except (Unreadable, OSError, json.JSONDecodeError, KeyError) as error:
        print(f"timing correlation: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
