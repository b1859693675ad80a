#!/usr/bin/env python3
# =============================================================================
# strip_port.py
# Takes one port off a flat netlist for eqcheck
# =============================================================================
"""Usage: strip_port.py PORT < netlist.v > stripped.v

Removes PORT from the module header, its declaration and every assign that
drives it. The netlist must be the flat single-module output of layout.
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

    declaration = re.compile(r"^\s*output\s+(\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;\s*\n", re.M)
    text, found = declaration.subn("", text)
    if found != 1:
        sys.exit(f"strip_port: {found} declarations of {port}")

    driver = re.compile(r"^\s*assign\s+" + re.escape(port) + r"(\[\d+\])?\s*=.*?;\s*\n", re.M | re.S)
    text = driver.sub("", text)
    if re.search(r"\b" + re.escape(port) + r"\b", text):
        sys.exit(f"strip_port: {port} is still read or connected")
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
