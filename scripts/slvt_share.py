#!/usr/bin/env python3
# =============================================================================
# slvt_share.py
# Share of SLVT cells in a placed or routed block
# =============================================================================
"""Usage: slvt_share.py --limit PERCENT LAYOUT.def

Counts the standard cells of the DEF's COMPONENTS by threshold flavour (the
_L, _R and _SL suffixes of the ASAP7 names). Taps and fillers, which carry no
logic, and the macros are left out of the count. Exits 1 if the SLVT share is
over the limit, or if the DEF cannot be read or holds a cell of no flavour.
"""

import argparse
import re
import sys
from collections import Counter

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
CELL_NAME = re.compile(r"^(\w+)_ASAP7_75t_(L|R|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACRO_NAME = re.compile(r"^fakeregfile_\w+$")


def count_cells(path):
    text = open(path).read()
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError(f"{path}: no COMPONENTS section")
    statements = [s.split() for s in section.group(2).split(";") if s.strip().startswith("-")]
    if len(statements) != int(section.group(1)):
        raise ValueError(f"{path}: COMPONENTS promises {section.group(1)} cells and holds {len(statements)}")

    flavours = Counter()
    left_out = Counter()
    for words in statements:
        master = words[2]
        match = CELL_NAME.match(master)
        if PHYSICAL_ONLY.match(master) or MACRO_NAME.match(master):
            left_out[master.split("_ASAP7")[0]] += 1
        elif match:
            flavours[FLAVOURS[match.group(2)]] += 1
        else:
            raise ValueError(f"{path}: cell {words[1]} of master {master} has no threshold flavour")
    return flavours, left_out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit", type=float, required=True, help="highest SLVT share in percent")
    parser.add_argument("layout")
    args = parser.parse_args()

    try:
        flavours, left_out = count_cells(args.layout)
    except (OSError, ValueError) as fault:
        print(f"FAIL  slvt share: {fault}")
        return 1
    total = sum(flavours.values())
    if total == 0:
        print(f"FAIL  slvt share: {args.layout} holds no standard cell")
        return 1

    share = 100.0 * flavours["SLVT"] / total
    print(f"read {args.layout}")
    for name in FLAVOURS.values():
        print(f"  {name:5s} {flavours[name]:7d}  {100.0 * flavours[name] / total:5.1f}%")
    print(f"  left out: {', '.join(f'{count} {name}' for name, count in sorted(left_out.items())) or 'none'}")
    state = "pass" if share <= args.limit else "FAIL"
    print(f"{state}  slvt share: {share:.1f}% of {total} cells, limit {args.limit:g}%")
    return 0 if state == "pass" else 1


if __name__ == "__main__":
    sys.exit(main())
