#!/usr/bin/env python3
"""Toggles of hub_req_wdata per record field, from a SAIF of the virus window."""

import argparse
import gzip
import re

FIELDS = [
    ("mv0_x mv0_y mv1_x mv1_y", 0, 64),
    ("ref0 ref1", 64, 72),
    ("pred0 pred1", 72, 74),
    ("lt0 lt1", 74, 76),
    ("td0 td1", 76, 92),
    ("dv_x dv_y", 92, 113),
    ("pos_hi", 113, 121),
    ("tag", 121, 128),
]
HALVES = [("lower (even block)", 0), ("upper (odd block)", 128)]
RECORD_BITS = 128
PORT = re.compile(r"^\s*\(hub_req_wdata\\\[(\d+)\\\] \(T0 \d+\) \(T1 \d+\) \(TX \d+\) \(TC (\d+)\)\)")
DURATION = re.compile(r"^\(DURATION (\d+)\)")


def read_saif(path):
    toggles = {}
    duration = None
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as saif:
        for line in saif:
            match = DURATION.match(line)
            if match:
                duration = int(match.group(1))
                continue
            match = PORT.match(line)
            if match:
                toggles[int(match.group(1))] = int(match.group(2))
    return duration, toggles


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("saif")
    parser.add_argument("--period-ns", type=float, default=1.0)
    args = parser.parse_args()

    duration, toggles = read_saif(args.saif)
    if duration is None or sorted(toggles) != list(range(2 * RECORD_BITS)):
        raise SystemExit(f"{args.saif}: no DURATION or not all 256 hub_req_wdata ports")
    cycles = round(duration / args.period_ns)
    bus_bits = 2 * RECORD_BITS

    print(f"{cycles} cycles, {bus_bits} bits")
    print(f"{'half':<20}{'field':<25}{'bits':>5}{'toggles':>9}{'per bit':>9}{'points':>8}   toggles per bit")
    total = 0
    for half, offset in HALVES:
        half_total = 0
        for name, low, high in FIELDS:
            counts = [toggles[offset + bit] for bit in range(low, high)]
            count = sum(counts)
            half_total += count
            rate = count / (len(counts) * cycles)
            points = 100.0 * count / (bus_bits * cycles)
            spread = " ".join(str(value) for value in counts) if len(counts) <= 8 else \
                f"{min(counts)} to {max(counts)}"
            print(f"{half:<20}{name:<25}{len(counts):>5}{count:>9}{rate:>9.4f}{points:>8.3f}   {spread}")
        print(f"{half:<20}{'whole record':<25}{RECORD_BITS:>5}{half_total:>9}"
              f"{half_total / (RECORD_BITS * cycles):>9.4f}{100.0 * half_total / (bus_bits * cycles):>8.3f}")
        total += half_total
    print(f"{'bus':<20}{'hub_req_wdata':<25}{bus_bits:>5}{total:>9}{total / (bus_bits * cycles):>9.4f}"
          f"{100.0 * total / (bus_bits * cycles):>8.3f}")


if __name__ == "__main__":
    main()
