#!/usr/bin/env python3
"""Deliberate test fault: a copy of a sign-off voltage table with a small cluster of pins pushed past the worst drop."""

import argparse
import csv
import math
import sys

COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--voltage", required=True, help="RAIL.voltage.csv of a sign-off run")
    parser.add_argument("--rail", required=True, choices=("VDD", "VSS"))
    parser.add_argument("--x", type=float, default=10.0, help="centre of the cluster, um")
    parser.add_argument("--y", type=float, default=10.0, help="centre of the cluster, um")
    parser.add_argument("--radius", type=float, default=1.0, help="um")
    parser.add_argument("--margin", type=float, default=2.0, help="mV beyond the table's worst drop")
    parser.add_argument("--supply", type=float, default=0.70, help="V")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.voltage, newline="") as handle:
        rows = list(csv.reader(handle))
    if not rows or [word.strip() for word in rows[0]] != COLUMNS:
        sys.exit(f"plant_hotspot: {arguments.voltage} does not start with {','.join(COLUMNS)}")

    def drop(volts):
        return arguments.supply - volts if arguments.rail == "VDD" else volts

    try:
        worst = max(drop(float(row[5])) for row in rows[1:])
    except (ValueError, IndexError):
        sys.exit(f"plant_hotspot: {arguments.voltage} has a row without a voltage")

    # Every pin of the cluster takes the same drop, so the planted peak stands clear of its own slope.
    planted = worst + arguments.margin / 1000.0
    volts = arguments.supply - planted if arguments.rail == "VDD" else planted
    count = 0
    for row in rows[1:]:
        if math.hypot(float(row[3]) - arguments.x, float(row[4]) - arguments.y) <= arguments.radius:
            row[5] = f"{volts:.6f}"
            count += 1
    if count == 0:
        sys.exit(f"plant_hotspot: no pin lies within {arguments.radius} um of ({arguments.x}, {arguments.y})")

    with open(arguments.out, "w", newline="") as handle:
        csv.writer(handle, lineterminator="\n").writerows(rows)
    print(f"plant_hotspot: {count} {arguments.rail} pins within {arguments.radius} um of ({arguments.x}, "
          f"{arguments.y}) set to a drop of {1000 * planted:.2f} mV in {arguments.out}")


if __name__ == "__main__":
    main()
