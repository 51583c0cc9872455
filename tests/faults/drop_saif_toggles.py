#!/usr/bin/env python3
"""Deliberate test fault: a copy of a SAIF in which the busiest data pins lose their toggle counts."""

import argparse
import gzip
import re
import sys

TOGGLES = re.compile(r"\(TC (\d+)\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--saif", required=True)
    parser.add_argument("--count", type=int, default=2000, help="pins whose TC is set to 0")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # busiest entries by line number
    counts = []
    with gzip.open(args.saif, "rt") as saif:
        for number, line in enumerate(saif):
            match = TOGGLES.search(line)
            if match:
                counts.append((int(match.group(1)), number))
    # STA takes the activity of clock pins from the clocks, whatever the SAIF says, so their loss would
    # not show. Entries above half the fastest rate (two toggles a cycle) are clock pins and are passed over.
    fastest = max(toggles for toggles, _ in counts)
    counts = sorted((entry for entry in counts if 2 * entry[0] <= fastest), reverse=True)
    if len(counts) < args.count:
        sys.exit(f"drop_saif_toggles: only {len(counts)} data entries in {args.saif}")
    busiest = {number for _, number in counts[: args.count]}

    with gzip.open(args.saif, "rt") as saif, open(args.out, "wb") as target, \
            gzip.GzipFile(filename="", mode="wb", fileobj=target, mtime=0) as raw:
        for number, line in enumerate(saif):
            if number in busiest:
                line = TOGGLES.sub("(TC 0)", line)
            raw.write(line.encode())
    print(f"drop_saif_toggles: TC set to 0 on the {args.count} busiest data entries (TC {counts[args.count - 1][0]} "
          f"to {counts[0][0]}) in {args.out}")


if __name__ == "__main__":
    main()
