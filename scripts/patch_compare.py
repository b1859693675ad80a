#!/usr/bin/env python3
# =============================================================================
# patch_compare.py
# Cells and nets that a patch changed, from two DEFs
# =============================================================================

"""Compares the DEF of a database before a functional patch with the DEF
after it. Every instance keeps its place, and no instance or net goes, and
only the patch adds cells and nets; fill is left out when --ignore-fill is
given. Changed masters (the patch's flavour swaps) and nets whose pins the
patch changed are listed. Nets that were routed again although their pins
stayed are counted and listed apart, as the router moves them to make way.
Exits 1 on any fault, or on a line of the sections it reads that it cannot
parse."""

import argparse
import hashlib
import re
import sys


def sections(path):
    """COMPONENTS, NETS and SPECIALNETS of a DEF, as lists of statements."""
    found = {}
    current = None
    statement = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            start = re.match(r"^(COMPONENTS|NETS|SPECIALNETS)\s+(\d+)\s*;$", text)
            if start:
                current = start.group(1)
                found[current] = {"count": int(start.group(2)), "statements": []}
                continue
            if current and text == f"END {current}":
                if statement:
                    raise SystemExit(f"{path}: {current} ends inside a statement")
                current = None
                continue
            if current:
                statement.append(text)
                if text.endswith(";"):
                    found[current]["statements"].append(" ".join(statement))
                    statement = []
    for name in ("COMPONENTS", "NETS", "SPECIALNETS"):
        if name not in found:
            raise SystemExit(f"{path}: no {name} section")
        if len(found[name]["statements"]) != found[name]["count"]:
            raise SystemExit(f"{path}: {name} holds {len(found[name]['statements'])} statements, "
                             f"its header says {found[name]['count']}")
    return found


def components(statements, path):
    cells = {}
    for statement in statements:
        match = re.match(r"^- (\S+) (\S+) (.*);$", statement)
        if not match:
            raise SystemExit(f"{path}: cannot read the component '{statement[:120]}'")
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if not place:
            raise SystemExit(f"{path}: component {name} has no place")
        cells[name] = (master, place.group(2), place.group(3), place.group(4))
    return cells


def nets(statements, path):
    found = {}
    for statement in statements:
        match = re.match(r"^- (\S+)\s*(.*);$", statement)
        if not match:
            raise SystemExit(f"{path}: cannot read the net '{statement[:120]}'")
        name, body = match.groups()
        routing = body.find("+ ROUTED")
        pins = body if routing < 0 else body[:routing]
        wires = "" if routing < 0 else body[routing:]
        found[name] = (" ".join(sorted(re.findall(r"\( \S+ \S+ \)", pins))),
                       hashlib.sha256(wires.encode()).hexdigest())
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--prefix", required=True, help="name prefix of the patch's cells and nets")
    parser.add_argument("--ignore-fill", action="store_true", help="leave out FILLER and DECAP cells added after")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    old = sections(args.before)
    new = sections(args.after)
    old_cells = components(old["COMPONENTS"]["statements"], args.before)
    new_cells = components(new["COMPONENTS"]["statements"], args.after)
    old_nets = nets(old["NETS"]["statements"], args.before)
    new_nets = nets(new["NETS"]["statements"], args.after)

    faults = []
    added = sorted(n for n in new_cells if n not in old_cells)
    removed = sorted(n for n in old_cells if n not in new_cells)
    fill = [n for n in added if args.ignore_fill and re.match(r"^(FILLER|DECAP)", new_cells[n][0])]
    patch_cells = [n for n in added if n.startswith(args.prefix)]
    other_added = [n for n in added if n not in fill and n not in patch_cells]
    moved = sorted(n for n in old_cells if n in new_cells and old_cells[n][1:] != new_cells[n][1:])
    resized = sorted(n for n in old_cells if n in new_cells and old_cells[n][0] != new_cells[n][0])
    faults += [f"cell added outside the patch: {n} ({new_cells[n][0]})" for n in other_added]
    faults += [f"cell removed: {n} ({old_cells[n][0]})" for n in removed]
    faults += [f"cell moved: {n} {old_cells[n][1:3]} -> {new_cells[n][1:3]}" for n in moved]

    net_added = sorted(n for n in new_nets if n not in old_nets)
    net_removed = sorted(n for n in old_nets if n not in new_nets)
    reconnected = sorted(n for n in old_nets if n in new_nets and old_nets[n][0] != new_nets[n][0])
    rewired = sorted(n for n in old_nets if n in new_nets and old_nets[n][0] == new_nets[n][0]
                     and old_nets[n][1] != new_nets[n][1])
    faults += [f"net added outside the patch: {n}" for n in net_added if not n.startswith(args.prefix)]
    faults += [f"net removed: {n}" for n in net_removed]

    supply_same = old["SPECIALNETS"]["statements"] == new["SPECIALNETS"]["statements"]
    if not supply_same:
        faults.append("the supply nets differ")

    counts = {}
    for name in patch_cells:
        counts[new_cells[name][0]] = counts.get(new_cells[name][0], 0) + 1
    with open(args.report, "w") as out:
        out.write(f"before  {args.before}\nafter   {args.after}\n\n")
        out.write(f"cells before              {len(old_cells)}\n")
        out.write(f"cells added by the patch  {len(patch_cells)}\n")
        out.write(f"fill added                {len(fill)}\n")
        out.write(f"cells resized             {len(resized)}\n")
        out.write(f"cells moved               {len(moved)}\n")
        out.write(f"cells removed             {len(removed)}\n")
        out.write(f"nets added by the patch   {len([n for n in net_added if n.startswith(args.prefix)])}\n")
        out.write(f"nets with changed pins    {len(reconnected)}\n")
        out.write(f"other nets routed again   {len(rewired)}\n")
        out.write(f"supply nets unchanged     {'yes' if supply_same else 'no'}\n\n")
        out.write("patch cells by master\n")
        for master in sorted(counts):
            out.write(f"  {master:32s} {counts[master]}\n")
        out.write("\nresized cells\n")
        for name in resized:
            out.write(f"  {name}  {old_cells[name][0]} -> {new_cells[name][0]}\n")
        out.write("\nnets with changed pins\n")
        for name in reconnected:
            out.write(f"  {name}\n")
        out.write("\nother nets routed again\n")
        for name in rewired:
            out.write(f"  {name}\n")
        out.write(f"\n{len(faults)} faults\n")
        for fault in faults:
            out.write(f"  {fault}\n")
    print(f"patch compare: {len(patch_cells)} patch cells, {len(resized)} resized, {len(moved)} moved, "
          f"{len(removed)} removed, {len(reconnected)} nets with changed pins, {len(rewired)} other nets routed again, "
          f"{len(faults)} faults ({args.report})")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
