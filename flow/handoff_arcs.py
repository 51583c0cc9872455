#!/usr/bin/env python3
"""Move the arcs of a raw timing model onto the flat block's derated slack at every port."""

import argparse
import re
import sys

SETUP_TYPES = {"setup_rising", "setup_falling", "recovery_rising", "recovery_falling"}
HOLD_TYPES = {"hold_rising", "hold_falling", "removal_rising", "removal_falling"}
EDGE_TYPES = {"rising_edge", "falling_edge"}
CONSTRAINT_TABLES = ("rise_constraint", "fall_constraint")
DELAY_TABLES = ("cell_rise", "cell_fall")


def read_slacks(path, check_column, column):
    """Slack by (port, check) from a flat or compare file, None where the port has no path."""
    slacks = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) <= column:
                sys.exit(f"handoff_arcs: {path}:{number}: cannot parse '{line.rstrip()}'")
            value = fields[column]
            slacks[(fields[check_column + 1], fields[check_column])] = None if value == "none" else float(value)
    return slacks


def shift_values(line, offset):
    match = re.match(r'(\s*values\(")(.*)("\);\s*)$', line)
    if not match:
        sys.exit(f"handoff_arcs: cannot parse values line '{line.rstrip()}'")
    numbers = [float(value) for value in match.group(2).split(",")]
    shifted = [value + offset for value in numbers]
    return match.group(1) + ",".join(f"{value:.5f}" for value in shifted) + match.group(3)


def edit_group(lines, tables, offset):
    edited = []
    table = None
    for line in lines:
        opening = re.match(r"\s*(\w+)\(", line)
        if opening and opening.group(1) in tables + ("rise_transition", "fall_transition"):
            table = opening.group(1)
        if table in tables and re.match(r"\s*values\(", line):
            line = shift_values(line, offset)
        edited.append(line)
    return edited


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--raw", required=True, help="model from write_timing_model")
    parser.add_argument("--flat", required=True, help="flat slack of every port (direction check port derated bare)")
    parser.add_argument("--model", required=True, help="slack of every port through the raw model")
    parser.add_argument("--margin", type=float, default=0.5, help="ps below the flat slack")
    parser.add_argument("--setup", required=True, help="model for setup, with the late clock-to-output arcs")
    parser.add_argument("--hold", required=True, help="model for hold, with the early clock-to-output arcs")
    arguments = parser.parse_args()

    flat = read_slacks(arguments.flat, 1, 3)
    model = read_slacks(arguments.model, 2, 6)

    # offset per port and check, positive where the raw model reads better than the flat block
    offsets = {}
    for key, flat_slack in flat.items():
        model_slack = model.get(key)
        if flat_slack is None:
            continue
        if model_slack is None:
            sys.exit(f"handoff_arcs: {key[0]} has a flat {key[1]} path and no arc in the raw model")
        offsets[key] = model_slack - flat_slack + arguments.margin

    with open(arguments.raw) as source:
        raw = source.read().split("\n")

    for side, path in (("setup", arguments.setup), ("hold", arguments.hold)):
        edited, lines = edit_model(raw, offsets, side, path)
        # A port held by case analysis (scan_mode) has no arc, and reads the same without one.
        missing = sorted(key for key in set(offsets) - edited if abs(offsets[key] - arguments.margin) > 0.01)
        if missing:
            sys.exit("handoff_arcs: no arc to edit for " + ", ".join(f"{port} {check}" for port, check in missing[:10]))
        with open(path, "w") as target:
            target.write("\n".join(lines))
        print(f"handoff_arcs: {path}: {len(edited)} port checks moved onto the flat slack less {arguments.margin} ps")


def edit_model(raw, offsets, side, path):
    """Both models carry every constraint arc moved onto the flat slack, and the clock-to-output arcs of one side."""
    name = re.sub(r"\.lib$", "", path.split("/")[-1])
    out = []
    pin = None
    edited = set()
    index = 0
    while index < len(raw):
        line = raw[index]
        if re.match(r"\s*library\s*\(", line):
            line = re.sub(r"\(.*\)", f"({name})", line, count=1)
        opening = re.match(r'\s*pin\("([^"]+)"\)', line)
        if opening:
            pin = opening.group(1)
        if pin and re.match(r"\s*timing\(\)\s*\{", line):
            indent = len(line) - len(line.lstrip())
            end = index + 1
            while not (raw[end].strip() == "}" and len(raw[end]) - len(raw[end].lstrip()) == indent):
                end += 1
            group = raw[index:end + 1]
            kind = next((re.search(r":\s*(\w+)", entry).group(1) for entry in group if "timing_type" in entry), "")
            if kind in SETUP_TYPES and (pin, "setup") in offsets:
                out += edit_group(group, CONSTRAINT_TABLES, offsets[(pin, "setup")])
                edited.add((pin, "setup"))
            elif kind in HOLD_TYPES and (pin, "hold") in offsets:
                out += edit_group(group, CONSTRAINT_TABLES, offsets[(pin, "hold")])
                edited.add((pin, "hold"))
            elif kind in EDGE_TYPES and (pin, side) in offsets:
                # a later arrival costs setup slack, an earlier one hold slack
                offset = offsets[(pin, side)] if side == "setup" else -offsets[(pin, side)]
                out += edit_group(group, DELAY_TABLES, offset)
                edited.update(key for key in ((pin, "setup"), (pin, "hold")) if key in offsets)
            else:
                out += group
            index = end + 1
            continue
        out.append(line)
        index += 1
    return edited, out


if __name__ == "__main__":
    main()
