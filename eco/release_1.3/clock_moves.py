#!/usr/bin/env python3
"""Spots for the clock cells at IR hot spots, from the drop maps of a signed-off database.

A clock cell that is the worst instance of a hot spot at the virus load gets a new spot: the free place within
--radius um of it where the drop of both rails together is least. A free place is a filler cell of the judged
database, whose supply pins read the mesh there with no current of its own. The list is the input of the clock
stage (flow/clocks.tcl), which moves each cell to the nearest legal place to its spot and reroutes the block.
"""

import argparse
import math
import re
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import ir_hotspots  # noqa: E402

# rank, box (4), regions, x, y, drop, %, five cell counts, layer, mV, path mV, master, instance
SPOT_FIELDS = 20
HEADER_LINE = re.compile(r"^(virus|shift) (VDD|VSS): worst ([\d.]+) mV")


def fail(message):
    print(f"FAIL clock_moves: {message}")
    sys.exit(1)


def hot_clock_cells(path):
    """Clock cells named as the worst instance of a virus hot spot, with the rails that name them."""
    cells = {}
    load = rail = None
    spots = 0
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, start=1):
        header = HEADER_LINE.match(line)
        if header:
            load, rail = header.group(1), header.group(2)
            continue
        fields = line.split()
        if len(fields) != SPOT_FIELDS or not fields[0].isdigit():
            continue
        if load is None:
            fail(f"{path}:{number}: a hot spot before any rail heading")
        spots += 1
        master, instance = fields[18], fields[19]
        if load == "virus" and ir_hotspots.kind_of(instance, master) in (ir_hotspots.CLOCK_BUFFER, ir_hotspots.ICG):
            cells.setdefault(instance.replace("\\", ""), []).append(rail)
    if spots == 0:
        fail(f"cannot parse {path}: it lists no hot spot")
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir", type=Path, required=True, help="sign-off's ir folder of the virus load")
    parser.add_argument("--hotspots", type=Path, required=True, help="hot-spot list of the same database")
    parser.add_argument("--radius", type=float, default=15.0, help="how far a cell may move, in um")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--source", required=True, help="run and commit that made the maps, for the header")
    args = parser.parse_args()

    cells = hot_clock_cells(args.hotspots)
    if not cells:
        fail(f"{args.hotspots} names no clock cell as the worst instance of a virus hot spot")

    maps = {}
    for rail in ("VDD", "VSS"):
        names, _, values = ir_hotspots.read_voltages(args.ir / f"{rail}.voltage.csv")
        drops = (0.70 - values[:, 2]) if rail == "VDD" else values[:, 2]
        maps[rail] = (names, values[:, 0], values[:, 1], drops * 1000.0)

    # Fillers by name: their pin place and the drop on each rail
    fillers = {}
    for rail in ("VDD", "VSS"):
        names, xs, ys, drops = maps[rail]
        for index, name in enumerate(names):
            if name.startswith("FILLER"):
                fillers.setdefault(name, {})[rail] = (xs[index], ys[index], drops[index])
    free = [(name, pins["VDD"][0], pins["VDD"][1], pins["VDD"][2], pins["VSS"][2])
            for name, pins in sorted(fillers.items()) if len(pins) == 2]
    if not free:
        fail("the maps hold no filler cell with pins on both rails")
    free_x = np.array([entry[1] for entry in free])
    free_y = np.array([entry[2] for entry in free])
    free_sum = np.array([entry[3] + entry[4] for entry in free])

    lines = []
    for instance in sorted(cells):
        own = {}
        for rail in ("VDD", "VSS"):
            names, xs, ys, drops = maps[rail]
            picks = [index for index, name in enumerate(names) if name == instance]
            if not picks:
                fail(f"{instance} has no {rail} pin in the maps")
            worst = max(picks, key=lambda index: drops[index])
            own[rail] = (xs[worst], ys[worst], drops[worst])
        x, y = own["VDD"][0], own["VDD"][1]
        near = np.hypot(free_x - x, free_y - y) <= args.radius
        if not near.any():
            fail(f"no free place within {args.radius} um of {instance}")
        best = int(np.flatnonzero(near)[np.argmin(free_sum[near])])
        _, spot_x, spot_y, vdd, vss = free[best]
        lines.append(f"{instance} {spot_x:.3f} {spot_y:.3f}  # {'/'.join(cells[instance])} hot spot; drops there "
                     f"VDD {own['VDD'][2]:.2f} VSS {own['VSS'][2]:.2f} mV at {x:.2f} {y:.2f}, at the spot VDD "
                     f"{vdd:.2f} VSS {vss:.2f} mV, {math.hypot(spot_x - x, spot_y - y):.1f} um away")

    with args.out.open("w") as handle:
        handle.write(f"# Generated by scripts/clock_moves.py from the virus IR maps and hot-spot list of {args.source}.\n")
        handle.write(f"# Each clock cell named as the worst instance of a virus hot spot, and the free place within "
                     f"{args.radius:g} um where the drop of both rails together is least (instance x_um y_um).\n")
        for line in lines:
            handle.write(line + "\n")
    for line in lines:
        print(f"clock_moves: {line}")
    print(f"PASS clock_moves: {len(lines)} clock cells given a spot in {args.out}")


if __name__ == "__main__":
    main()
