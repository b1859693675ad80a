#!/usr/bin/env python3
# =============================================================================
# scan_lengths.py
# Chain lengths for the scan shift simulation
# =============================================================================

"""Read the chain report of the scan stitch and write one +lengthN=L plusarg a chain.

The lengths are taken from the report's header lines and must agree with the
flops listed under each header. Their sum must equal the number of scan flops
in the netlist, so that no scan flop is left off every chain.
"""

import argparse
import re
import sys

HEADER = re.compile(r"^chain\s+(\d+)\s+(\S+)\s+(\d+)\s+flops\b")
MEMBER = re.compile(r"^\s+\S")
SCAN_FLOP = re.compile(r"^\s*SDFH\w+\s+\S+\s*\(", re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--chains", required=True, help="chain report of the scan stitch")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--count", type=int, required=True, help="number of chains expected")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    # Report
    lengths = {}
    listed = {}
    current = None
    with open(args.chains) as handle:
        for number, line in enumerate(handle, 1):
            header = HEADER.match(line)
            if header:
                current = int(header.group(1))
                if current in lengths:
                    sys.exit(f"scan_lengths: chain {current} listed twice, line {number}")
                lengths[current] = int(header.group(3))
                listed[current] = 0
            elif MEMBER.match(line) and current is not None:
                listed[current] += 1
            elif line.strip():
                sys.exit(f"scan_lengths: line {number} not understood: {line.rstrip()}")

    errors = []
    if sorted(lengths) != list(range(args.count)):
        errors.append(f"chains {sorted(lengths)} in the report, 0 to {args.count - 1} expected")
    for chain, length in sorted(lengths.items()):
        if listed[chain] != length:
            errors.append(f"chain {chain}: header says {length} flops, {listed[chain]} listed")

    # Netlist
    with open(args.netlist) as handle:
        scan_flops = len(SCAN_FLOP.findall(handle.read()))
    total = sum(lengths.values())
    if scan_flops != total:
        errors.append(f"{scan_flops} scan flops in the netlist, {total} on chains")

    for error in errors:
        print("scan_lengths: " + error, file=sys.stderr)
    if errors:
        return 1

    with open(args.output, "w") as out:
        for chain, length in sorted(lengths.items()):
            out.write(f"+length{chain}={length}\n")
    print(f"scan_lengths: {len(lengths)} chains, {total} scan flops, all on chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
