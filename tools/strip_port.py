#!/usr/bin/env python3
# =============================================================================
# strip_port.py
# Takes one output port off a flat netlist for eqcheck
# =============================================================================
"""Usage: strip_port.py PORT < netlist.v > stripped.v

Removes output PORT from the module header and declares its net as an inner
wire, so that whatever drives it (an assign, or the output buffer that layout
repair puts on the port) stays in the netlist unread. The netlist must be the
flat single-module output of layout. Exits 1 if PORT is not a port or is not
declared exactly once as an output.
"""

import re
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    port = sys.argv[1]
    text = sys.stdin.read()

    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit("strip_port: no module header")
    names = [n.strip() for n in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"strip_port: {port} is not a port")
    kept = ",\n    ".join(n for n in names if n != port)
    text = text[:header.start(1)] + "\n    " + kept + text[header.end(1):]

    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;)", re.M)
    text, found = declaration.subn(r"\1wire\2", text)
    if found != 1:
        sys.exit(f"strip_port: {found} output declarations of {port}")
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
