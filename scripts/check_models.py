#!/usr/bin/env python3
"""Timing models against flat timing of the block at every port, setup and hold, each corner."""

import argparse
import sys

LIMIT = 1.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("compare", nargs="+", help="compare_CORNER.txt files from flow/handoff_wrapper.tcl")
    parser.add_argument("--limit", type=float, default=LIMIT, help="ps a model may read better than flat timing")
    parser.add_argument("--all", help="write every port's line here")
    arguments = parser.parse_args()

    rows = []
    failures = []
    for path in arguments.compare:
        with open(path) as lines:
            for number, line in enumerate(lines, 1):
                fields = line.split()
                if not fields:
                    continue
                if len(fields) != 7:
                    sys.exit(f"check_models: {path}:{number}: cannot parse '{line.rstrip()}'")
                corner, direction, check, port, flat, bare, model = fields
                if flat == "none" and model == "none":
                    rows.append((corner, direction, check, port, None, None, None))
                    continue
                if flat == "none" or model == "none":
                    side = "flat timing" if flat == "none" else "the model"
                    failures.append(f"{corner} {direction} {check} {port}: no path in {side}")
                    rows.append((corner, direction, check, port, None, None, None))
                    continue
                flat, bare, model = float(flat), float(bare), float(model)
                rows.append((corner, direction, check, port, flat, bare, model))
                if model - flat > arguments.limit:
                    failures.append(f"{corner} {direction} {check} {port}: model {model:.1f} ps against flat "
                                    f"{flat:.1f} ps, {model - flat:+.1f} ps")
    if not rows:
        sys.exit("check_models: no ports read")

    if arguments.all:
        with open(arguments.all, "w") as table:
            table.write(f"{'corner':6} {'dir':4} {'check':5} {'port':22} {'flat':>9} {'bare':>9} {'model':>9} "
                        f"{'model-flat':>10}\n")
            for corner, direction, check, port, flat, bare, model in rows:
                if flat is None:
                    table.write(f"{corner:6} {direction:4} {check:5} {port:22} {'none':>9}\n")
                else:
                    table.write(f"{corner:6} {direction:4} {check:5} {port:22} {flat:9.1f} {bare:9.1f} "
                                f"{model:9.1f} {model - flat:10.1f}\n")

    # summary by corner, direction and check
    print(f"{'corner':6} {'dir':4} {'check':5} {'ports':>5} {'untimed':>7} {'most model-flat':>15} {'at port':22} "
          f"{'least model-flat':>16} {'derates':>7}")
    groups = {}
    for row in rows:
        groups.setdefault(row[:3], []).append(row)
    for (corner, direction, check), members in groups.items():
        timed = [row for row in members if row[4] is not None]
        untimed = len(members) - len(timed)
        if not timed:
            print(f"{corner:6} {direction:4} {check:5} {len(members):5} {untimed:7}")
            continue
        most = max(timed, key=lambda row: row[6] - row[4])
        least = min(timed, key=lambda row: row[6] - row[4])
        derates = max(row[5] - row[4] for row in timed)
        print(f"{corner:6} {direction:4} {check:5} {len(members):5} {untimed:7} {most[6] - most[4]:15.1f} "
              f"{most[3]:22} {least[6] - least[4]:16.1f} {derates:7.1f}")
    print()
    for failure in failures:
        print("FAIL " + failure)
    timed = sum(1 for row in rows if row[4] is not None)
    corners = len({row[0] for row in rows})
    if failures:
        print(f"FAIL models: {len(failures)} of {len(rows)} port checks read more than {arguments.limit} ps better "
              f"than flat timing or lack a path")
        return 1
    print(f"PASS models: {timed} port checks at {corners} corners, none more than {arguments.limit} ps better "
          f"than flat timing with derates")
    return 0


if __name__ == "__main__":
    sys.exit(main())
