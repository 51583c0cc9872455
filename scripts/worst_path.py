#!/usr/bin/env python3
"""Copy the path with the least slack out of an OpenSTA report_checks file."""

import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: worst_path.py REPORT OUT")
text = open(sys.argv[1]).read()
paths = [block for block in re.split(r"(?m)^(?=Startpoint:)", text) if block.startswith("Startpoint:")]
if not paths:
    sys.exit(f"worst_path: no path in {sys.argv[1]}")
scored = []
for block in paths:
    match = re.search(r"^\s*(-?\d+\.\d+)\s+slack \(", block, re.M)
    if not match:
        sys.exit(f"worst_path: a path in {sys.argv[1]} has no slack line")
    scored.append((float(match.group(1)), block[:block.index(match.group(0)) + len(match.group(0))]))
slack, block = min(scored, key=lambda item: item[0])
with open(sys.argv[2], "w") as out:
    out.write(f"# worst of {len(paths)} paths in {sys.argv[1]}, written by scripts/worst_path.py\n")
    out.write(block.rstrip() + "\n")
print(f"worst_path: {sys.argv[1]} {slack}")
