#!/usr/bin/env python3
"""IR hot spots of mvb for each rail and load, with the cells under them and the layer that carries the drop."""

import argparse
import csv
import math
import re
import sys
from collections import deque
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import ir_layers  # noqa: E402

RAILS = ("VDD", "VSS")
VOLTAGE_COLUMNS = ir_layers.VOLTAGE_COLUMNS
CURRENT_COLUMNS = ir_layers.CURRENT_COLUMNS

# Two M5/M6 strap pitches (5.4 um) a side, so every region holds whole straps.
REGION_UM = 10.8

KINDS = ("clkbuf", "icg", "flop", "logic", "sram")
PHYSICAL, CLOCK_BUFFER, ICG, FLOP, LOGIC, SRAM = range(6)
CLOCK_BUFFER_NAMES = ("clkbuf", "clock_leaf", "sram_clock_buffer")
PHYSICAL_MASTERS = ("FILLER", "TAPCELL", "DECAP")


class ParseError(Exception):
    pass


def fail(message):
    print(f"FAIL ir_hotspots: {message}")
    sys.exit(1)


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise ParseError(f"{where}: '{text}' is not a number") from None
    if not math.isfinite(value):
        raise ParseError(f"{where}: '{text}' is not finite")
    return value


# the solver's files

def read_voltages(path):
    """Instance names without escapes, pin layers, and x, y in um with the voltage in V."""
    names, layers, values = [], [], []
    try:
        with path.open(newline="") as handle:
            reader = csv.reader(handle)
            header = next(reader, None)
            if header is None or [word.strip() for word in header] != VOLTAGE_COLUMNS:
                raise ParseError(f"{path}: the header is not {','.join(VOLTAGE_COLUMNS)}")
            for line, row in enumerate(reader, start=2):
                where = f"{path}:{line}"
                if len(row) != len(VOLTAGE_COLUMNS):
                    raise ParseError(f"{where}: {len(row)} fields")
                if row[2] not in ir_layers.LEVEL:
                    raise ParseError(f"{where}: unknown layer {row[2]}")
                values.append((number(row[3], where), number(row[4], where), number(row[5], where)))
                names.append(row[0].replace("\\", ""))
                layers.append(row[2])
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    except (ParseError, csv.Error) as error:
        fail(f"cannot parse {error}")
    if not values:
        fail(f"cannot parse {path}: it lists no pin")
    return names, layers, np.array(values)


def read_segments(path, units):
    """Segments as (layer0, x0, y0, layer1, x1, y1, amps), places in dbu, as ir_layers takes them."""
    segments = []
    try:
        with path.open(newline="") as handle:
            reader = csv.reader(handle)
            header = next(reader, None)
            if header is None or [word.strip() for word in header] != CURRENT_COLUMNS:
                raise ParseError(f"{path}: the header is not {','.join(CURRENT_COLUMNS)}")
            for line, row in enumerate(reader, start=2):
                where = f"{path}:{line}"
                if len(row) != len(CURRENT_COLUMNS):
                    raise ParseError(f"{where}: {len(row)} fields")
                if row[0] not in ir_layers.LEVEL or row[3] not in ir_layers.LEVEL:
                    raise ParseError(f"{where}: unknown layer {row[0]} or {row[3]}")
                segments.append((row[0], round(number(row[1], where) * units), round(number(row[2], where) * units),
                                 row[3], round(number(row[4], where) * units), round(number(row[5], where) * units),
                                 abs(number(row[6], where))))
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    except (ParseError, csv.Error) as error:
        fail(f"cannot parse {error}")
    if not segments:
        fail(f"cannot parse {path}: it lists no segment")
    return segments


# DEF and LEF

COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+).*?\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")


def read_components(path):
    """Die box in um, and each component's master, origin in um and orientation, by name without escapes."""
    units = die = None
    components = {}
    statement = ""
    inside = False
    try:
        with path.open() as handle:
            for line_number, line in enumerate(handle, start=1):
                text = line.strip()
                if not inside:
                    if text.startswith("UNITS DISTANCE MICRONS"):
                        units = int(text.split()[3])
                    elif text.startswith("DIEAREA"):
                        corners = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                        if len(corners) != 2 or units is None:
                            raise ParseError(f"{path}:{line_number}: no UNITS before a rectangular DIEAREA")
                        die = tuple(int(value) / units for corner in corners for value in corner)
                    elif text.startswith("COMPONENTS "):
                        inside = True
                    continue
                if text.startswith("END COMPONENTS"):
                    break
                statement += " " + text
                if not statement.rstrip().endswith(";"):
                    continue
                match = COMPONENT.match(statement.strip())
                if not match:
                    raise ParseError(f"{path}:{line_number}: unplaced or unparsed component: {statement.strip()[:80]}")
                name, master, x, y, orient = match.groups()
                components[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orient)
                statement = ""
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    except UnicodeDecodeError:
        fail(f"cannot parse {path}: it is not text")
    except ParseError as error:
        fail(f"cannot parse {error}")
    if die is None or not components:
        fail(f"cannot parse {path}: no DIEAREA or no COMPONENTS")
    return die, components


def read_sizes(paths):
    sizes = {}
    for path in paths:
        try:
            text = path.read_text()
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def kind_of(name, master):
    if master.startswith(PHYSICAL_MASTERS):
        return PHYSICAL
    if master.startswith("fakeram"):
        return SRAM
    if name.rsplit(".", 1)[-1].startswith(CLOCK_BUFFER_NAMES):
        return CLOCK_BUFFER
    if master.startswith("ICG"):
        return ICG
    if "DFF" in master or master.startswith("SDF"):
        return FLOP
    return LOGIC


def macro_boxes(components, sizes):
    boxes = []
    for name, (master, x, y, orient) in components.items():
        if not master.startswith("fakeram"):
            continue
        if master not in sizes:
            fail(f"no LEF gives the size of {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes.append((name, x, y, x + width, y + height))
    return boxes


# regions and spots

def hot_spots(places, drops, die, within):
    """Hot regions merged with their eight neighbours, worst spot first, each as its worst drop, its box in um,
    the regions it holds and the row of its worst pin."""
    x0, y0, x1, y1 = die
    columns = max(1, math.ceil((x1 - x0) / REGION_UM))
    rows = max(1, math.ceil((y1 - y0) / REGION_UM))
    column = np.clip(((places[:, 0] - x0) / REGION_UM).astype(int), 0, columns - 1)
    row = np.clip(((places[:, 1] - y0) / REGION_UM).astype(int), 0, rows - 1)
    region = row * columns + column

    worst = np.full(rows * columns, -np.inf)
    np.maximum.at(worst, region, drops)
    worst_row = np.full(rows * columns, -1)
    order = np.argsort(drops, kind="stable")
    worst_row[region[order]] = order

    threshold = (1.0 - within / 100.0) * float(drops.max())
    hot = worst >= threshold
    seen = np.zeros_like(hot)
    spots = []
    for start in np.flatnonzero(hot):
        if seen[start]:
            continue
        seen[start] = True
        members, queue = [], deque([start])
        while queue:
            here = queue.popleft()
            members.append(here)
            here_row, here_column = divmod(here, columns)
            for step_row in (-1, 0, 1):
                for step_column in (-1, 0, 1):
                    next_row, next_column = here_row + step_row, here_column + step_column
                    if 0 <= next_row < rows and 0 <= next_column < columns:
                        other = next_row * columns + next_column
                        if hot[other] and not seen[other]:
                            seen[other] = True
                            queue.append(other)
        member_rows = [member // columns for member in members]
        member_columns = [member % columns for member in members]
        box = (x0 + min(member_columns) * REGION_UM, y0 + min(member_rows) * REGION_UM,
               min(x1, x0 + (max(member_columns) + 1) * REGION_UM), min(y1, y0 + (max(member_rows) + 1) * REGION_UM))
        peak = max(members, key=lambda member: worst[member])
        spots.append((float(worst[peak]), box, len(members), int(worst_row[peak])))
    spots.sort(key=lambda spot: -spot[0])
    return threshold, spots


def inside(places, box):
    return ((places[:, 0] >= box[0]) & (places[:, 0] < box[2]) & (places[:, 1] >= box[1]) & (places[:, 1] < box[3]))


# drop by layer

def path_split(node, via, segments, ohms):
    """Drop of each metal layer along the path from the sources to node, in V. A via counts with the metal below
    it, as in ir_layers, so the answer is always a metal layer."""
    parts = {}
    while node in via:
        previous, number_segment = via[node]
        layer0, _, _, layer1, _, _, amps = segments[number_segment]
        metal = f"M{min(ir_layers.LEVEL[layer0], ir_layers.LEVEL[layer1])}"
        parts[metal] = parts.get(metal, 0.0) + amps * ohms[number_segment]
        node = previous
    return parts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", action="append", required=True, metavar="LOAD=FOLDER",
                        help="a load's name and the ir folder of its sign-off run, once for each load")
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="DEF of the judged database")
    parser.add_argument("--lef", type=Path, action="append", default=[], help="LEF giving the size of the macros")
    parser.add_argument("--config", type=Path, default=Path("signoff/mvb.toml"), help="holds power.sources")
    parser.add_argument("--rail", action="append", choices=RAILS, help="rails to report, both unless given")
    parser.add_argument("--supply", type=float, default=0.70, help="supply voltage in V")
    parser.add_argument("--pin-width", action="append", default=["M4=0.096"], metavar="LAYER=UM",
                        help="width of macro supply pins, which are no supply wires in the DEF")
    parser.add_argument("--within", type=float, default=10.0,
                        help="a region is hot when its worst drop is within this many percent of the rail's worst")
    parser.add_argument("--worst", type=int, default=5, help="how many spots to list, each rail and load")
    arguments = parser.parse_args()

    runs = []
    for entry in arguments.run:
        load, _, folder = entry.partition("=")
        if not load or not folder:
            fail(f"--run {entry} is not LOAD=FOLDER")
        runs.append((load, Path(folder)))
    pin_width = {}
    for entry in arguments.pin_width:
        layer, _, width = entry.partition("=")
        try:
            pin_width[layer] = float(width)
        except ValueError:
            fail(f"--pin-width {entry} is not LAYER=UM")
    rails = arguments.rail or list(RAILS)

    die, components = read_components(arguments.def_file)
    macros = macro_boxes(components, read_sizes(arguments.lef))
    try:
        units, wires, vias = ir_layers.read_def(arguments.def_file, RAILS)
    except ir_layers.ParseError as error:
        fail(f"cannot parse {error}")

    legend = [
        f"Regions are {REGION_UM} um squares. A region is hot when its worst drop is within {arguments.within:g}% of "
        f"the rail's worst, and hot neighbours (diagonals too) merge into one spot.",
        "The box holds a spot's regions, and x, y is its worst pin. Drops are below the supply for VDD and above "
        f"ground for VSS, in mV and in % of {arguments.supply:.2f} V.",
        "Cells count where their pin lies in the box, fill and tap cells aside, and a macro counts when it overlaps "
        "the box.",
        "The instance is the worst logic cell or macro in the box. The layer takes the largest share (mV) of the "
        "drop along the path from the sources to that instance (path mV), a via counting with the metal below it.",
    ]
    for line in legend:
        print(f"# {line}")
    notes = []
    for load, folder in runs:
        for rail in rails:
            names, layers, values = read_voltages(folder / f"{rail}.voltage.csv")
            drops = 1000.0 * ((arguments.supply - values[:, 2]) if rail == "VDD" else values[:, 2])
            places = values[:, :2]
            kinds = np.empty(len(names), dtype=np.int8)
            for number_row, name in enumerate(names):
                if name not in components:
                    fail(f"{folder / (rail + '.voltage.csv')}: instance {name} is not in {arguments.def_file}")
                kinds[number_row] = kind_of(name, components[name][0])

            segments = read_segments(folder / f"{rail}.current.csv", units)
            try:
                ohms, missing = ir_layers.resistances(segments, rail, wires, vias, units, pin_width)
                sources = ir_layers.sources_of(arguments.config, rail, units, wires)
                path_drops, via, index = ir_layers.shortest_drops(segments, ohms, sources, units)
            except ir_layers.ParseError as error:
                fail(f"{load} {rail}: {error}")
            for layer, count in sorted(missing.items()):
                notes.append(f"{load} {rail}: {count} {layer} segments lie on no supply wire and are taken as "
                             f"{pin_width[layer]} um macro pins")

            threshold, spots = hot_spots(places, drops, die, arguments.within)
            worst_mv = float(drops.max())
            print()
            print(f"{load} {rail}: worst {worst_mv:.2f} mV ({100 * worst_mv / (1000 * arguments.supply):.2f}%), "
                  f"hot spots {len(spots)}, hot at {threshold:.2f} mV or more")
            print(f"{'rank':>4s} {'x0 um':>7s} {'y0 um':>7s} {'x1 um':>7s} {'y1 um':>7s} {'regions':>7s} "
                  f"{'x um':>7s} {'y um':>7s} {'drop mV':>7s} {'%':>5s} " + " ".join(f"{kind:>6s}" for kind in KINDS) +
                  f" {'layer':>5s} {'mV':>5s} {'path mV':>7s}  {'master':26s} instance")
            for rank, (peak, box, count, peak_row) in enumerate(spots[:arguments.worst], start=1):
                within = inside(places, box)
                counts = [int(np.count_nonzero(within & (kinds == kind))) for kind in (CLOCK_BUFFER, ICG, FLOP, LOGIC)]
                counts.append(sum(1 for _, left, bottom, right, top in macros
                                  if left < box[2] and right > box[0] and bottom < box[3] and top > box[1]))
                candidates = np.flatnonzero(within & (kinds != PHYSICAL))
                if candidates.size == 0:
                    fail(f"{load} {rail}: the spot at {box} holds no cell but fill")
                named = int(candidates[np.argmax(drops[candidates])])
                node = ir_layers.pin_node(index, layers[named], places[named, 0], places[named, 1], units)
                if node is None or node not in path_drops:
                    fail(f"{load} {rail}: the pin of {names[named]} at {tuple(places[named])} is on no node of "
                         f"{rail}.current.csv")
                parts = path_split(node, via, segments, ohms)
                layer = max(parts, key=parts.get) if parts else "-"
                share = 1000.0 * parts.get(layer, 0.0)
                print(f"{rank:4d} {box[0]:7.2f} {box[1]:7.2f} {box[2]:7.2f} {box[3]:7.2f} {count:7d} "
                      f"{places[peak_row, 0]:7.2f} {places[peak_row, 1]:7.2f} {peak:7.2f} "
                      f"{100 * peak / (1000 * arguments.supply):5.2f} " + " ".join(f"{value:6d}" for value in counts) +
                      f" {layer:>5s} {share:5.2f} {1000 * path_drops[node]:7.2f}  {components[names[named]][0]:26s} "
                      f"{names[named]}")
    print()
    for note in notes:
        print(f"note: {note}")
    print(f"ir_hotspots: {len(runs) * len(rails)} rail and load pairs from {arguments.def_file}")


if __name__ == "__main__":
    main()
