#!/usr/bin/env python3
"""Maps of the static IR drop of mvb, one PNG per rail and load, from the pin voltages that signoff writes."""

import argparse
import csv
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

RAILS = ("VDD", "VSS")
COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
BIN_UM = 0.54
MAP_PIXELS = 600

# viridis, sampled at five points
RAMP = np.array([[68, 1, 84], [59, 82, 139], [33, 145, 140], [94, 201, 98], [253, 231, 37]], dtype=float)

# 5x7 glyphs, one byte a column, bit 0 on top
GLYPHS = {
    " ": "0000000000", ".": "0060600000", ",": "0050300000", ":": "0036360000", "(": "001c224100",
    ")": "0041221c00", "%": "2313086462", "-": "0808080808", "/": "2010080402", "=": "1414141414",
    "_": "4040404040", "+": "08083e0808", "[": "007f414100", "]": "0041417f00", "$": "242a7f2a12",
    "0": "3e5149453e", "1": "00427f4000", "2": "4261514946", "3": "2141454b31", "4": "1814127f10",
    "5": "2745454539", "6": "3c4a494930", "7": "0171090503", "8": "3649494936", "9": "064949291e",
    "A": "7e1111117e", "B": "7f49494936", "C": "3e41414122", "D": "7f4141221c", "E": "7f49494941",
    "F": "7f09090901", "G": "3e4149497a", "H": "7f0808087f", "I": "00417f4100", "J": "2040413f01",
    "K": "7f08142241", "L": "7f40404040", "M": "7f020c027f", "N": "7f0408107f", "O": "3e4141413e",
    "P": "7f09090906", "Q": "3e4151215e", "R": "7f09192946", "S": "4649494931", "T": "01017f0101",
    "U": "3f4040403f", "V": "1f2040201f", "W": "3f4038403f", "X": "6314081463", "Y": "0708700807",
    "Z": "6151494543", "a": "2054545478", "b": "7f48444438", "c": "3844444420", "d": "384444487f",
    "e": "3854545418", "f": "087e090102", "g": "0c5252523e", "h": "7f08040478", "i": "00447d4000",
    "j": "2040443d00", "k": "7f10284400", "l": "00417f4000", "m": "7c04180478", "n": "7c08040478",
    "o": "3844444438", "p": "7c14141408", "q": "081414187c", "r": "7c08040408", "s": "4854545420",
    "t": "043f444020", "u": "3c4040207c", "v": "1c2040201c", "w": "3c4030403c", "x": "4428102844",
    "y": "0c5050503c", "z": "4464544c44",
}


def fail(message):
    print(f"FAIL ir_map: {message}")
    sys.exit(1)


def read_voltages(path):
    """Pin places in um and voltages in V, with the instance of each pin."""
    try:
        with path.open(newline="") as handle:
            rows = csv.reader(handle)
            header = next(rows, None)
            if header is None or [word.strip() for word in header] != COLUMNS:
                raise ValueError(f"the header is not {','.join(COLUMNS)}")
            instances, values = [], []
            for number, row in enumerate(rows, start=2):
                if not row:
                    continue
                if len(row) != len(COLUMNS):
                    raise ValueError(f"line {number} has {len(row)} fields")
                try:
                    values.append((float(row[3]), float(row[4]), float(row[5])))
                except ValueError:
                    raise ValueError(f"line {number} has a field that is not a number") from None
                instances.append(row[0])
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    except (ValueError, csv.Error) as error:
        fail(f"cannot parse {path}: {error}")
    if not values:
        fail(f"cannot parse {path}: it lists no pin")
    values = np.array(values)
    if not np.all(np.isfinite(values)):
        fail(f"cannot parse {path}: it holds a value that is not finite")
    return instances, values


def read_die(path):
    """Die width and height in um, from the DIEAREA of a DEF."""
    try:
        with path.open() as handle:
            header = ""
            for line in handle:
                header += line
                if line.lstrip().startswith(("DIEAREA", "COMPONENTS")):
                    break
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    except UnicodeDecodeError:
        fail(f"cannot parse {path}: it is not text")
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", header, re.M)
    area = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", header, re.M)
    if not units or not area:
        fail(f"cannot parse {path}: no UNITS or rectangular DIEAREA before the components")
    x0, y0, x1, y1 = (int(value) / int(units.group(1)) for value in area.groups())
    return x0, y0, x1, y1


def text_width(text, scale):
    return 6 * scale * len(text)


def draw_text(image, x, y, text, scale=2, colour=(0, 0, 0)):
    for character in text:
        columns = bytes.fromhex(GLYPHS.get(character, GLYPHS["_"]))
        for column, bits in enumerate(columns):
            for row in range(7):
                if bits >> row & 1:
                    left = x + column * scale
                    top = y + row * scale
                    image[top:top + scale, left:left + scale] = colour
        x += 6 * scale


def colours(fraction):
    position = np.clip(fraction, 0.0, 1.0) * (len(RAMP) - 1)
    lower = np.minimum(position.astype(int), len(RAMP) - 2)
    weight = (position - lower)[..., None]
    return (RAMP[lower] * (1 - weight) + RAMP[lower + 1] * weight).astype(np.uint8)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def draw_map(path, title, die, places, drops, worst_index, top_mv):
    x0, y0, x1, y1 = die
    bins_x = max(1, int(np.ceil((x1 - x0) / BIN_UM)))
    bins_y = max(1, int(np.ceil((y1 - y0) / BIN_UM)))
    zoom = max(1, MAP_PIXELS // max(bins_x, bins_y))

    # Each bin shows the worst pin in it, and bins without a pin (macros, the margin) stay grey.
    column = np.clip(((places[:, 0] - x0) / BIN_UM).astype(int), 0, bins_x - 1)
    row = np.clip(((y1 - places[:, 1]) / BIN_UM).astype(int), 0, bins_y - 1)
    worst = np.full((bins_y, bins_x), -np.inf)
    np.maximum.at(worst, (row, column), drops)

    # An empty bin beside filled ones takes their worst value, because a wide cell can leave a bin without a pin.
    padded = np.pad(worst, 1, constant_values=-np.inf)
    around = np.max([padded[1 + dy:1 + dy + bins_y, 1 + dx:1 + dx + bins_x]
                     for dy in (-1, 0, 1) for dx in (-1, 0, 1)], axis=0)
    worst = np.where(np.isfinite(worst), worst, around)
    field = np.full((bins_y, bins_x, 3), 200, dtype=np.uint8)
    filled = np.isfinite(worst)
    field[filled] = colours(worst[filled] / top_mv)
    field = field.repeat(zoom, axis=0).repeat(zoom, axis=1)

    map_height, map_width, _ = field.shape
    left, top = 80, 90
    bar_left = left + map_width + 30
    width = max(bar_left + 110, max(text_width(line, 2) for line in title) + 40)
    height = top + map_height + 50
    image = np.full((height, width, 3), 255, dtype=np.uint8)
    image[top:top + map_height, left:left + map_width] = field

    # die outline
    image[top - 2:top, left - 2:left + map_width + 2] = 0
    image[top + map_height:top + map_height + 2, left - 2:left + map_width + 2] = 0
    image[top - 2:top + map_height + 2, left - 2:left] = 0
    image[top - 2:top + map_height + 2, left + map_width:left + map_width + 2] = 0

    # worst place
    mark_x = left + column[worst_index] * zoom + zoom // 2
    mark_y = top + row[worst_index] * zoom + zoom // 2
    for offset in range(-8, 9):
        for thick in (-1, 0, 1):
            for x, y in ((mark_x + offset, mark_y + thick), (mark_x + thick, mark_y + offset)):
                if 0 <= y < height and 0 <= x < width:
                    image[y, x] = (255, 0, 0)

    # colour bar
    steps = np.linspace(1.0, 0.0, map_height)
    image[top:top + map_height, bar_left:bar_left + 20] = colours(steps)[:, None, :]
    for fraction in (1.0, 0.5, 0.0):
        y = top + int((1.0 - fraction) * (map_height - 1))
        image[y, bar_left + 20:bar_left + 26] = 0
        draw_text(image, bar_left + 30, min(max(y - 7, 0), height - 14), f"{fraction * top_mv:.2f}")
    draw_text(image, bar_left, top - 30, "mV")

    # axes in um
    draw_text(image, left - 6, top + map_height + 10, f"{x0:.0f}")
    label = f"{x1:.1f} um"
    draw_text(image, left + map_width - text_width(label, 2) + 6, top + map_height + 10, label)
    label = f"{y1:.1f}"
    draw_text(image, max(0, left - 10 - text_width(label, 2)), top - 7, label)

    for number, line in enumerate(title):
        draw_text(image, 20, 10 + 22 * number, line)
    write_png(path, image)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--virus", type=Path, default=Path("build/signoff/mvb/ir"),
                        help="ir folder of the sign-off run at the virus load")
    parser.add_argument("--shift", type=Path, required=True, help="ir folder of the run at the shift load")
    parser.add_argument("--def", dest="def_file", type=Path, default=Path("build/mvb/final.def"),
                        help="DEF whose DIEAREA gives the outline")
    parser.add_argument("--supply", type=float, default=0.70, help="supply voltage in V")
    parser.add_argument("--out", type=Path, default=Path("build/mvb/ir_maps"))
    parser.add_argument("--scale-mv", type=float, help="top of the colour scale in mV, to compare maps of two runs")
    arguments = parser.parse_args()

    die = read_die(arguments.def_file)
    loads = {"virus": arguments.virus, "shift": arguments.shift}
    maps = []
    for load, folder in loads.items():
        for rail in RAILS:
            instances, values = read_voltages(folder / f"{rail}.voltage.csv")
            # VDD sags below the supply and VSS rises above ground.
            drops = 1000.0 * ((arguments.supply - values[:, 2]) if rail == "VDD" else values[:, 2])
            maps.append((load, rail, instances, values[:, :2], drops))

    # One colour scale for all maps, so the loads can be compared by eye.
    top_mv = max(float(drops.max()) for *_, drops in maps)
    if arguments.scale_mv is not None:
        if arguments.scale_mv < top_mv:
            fail(f"--scale-mv {arguments.scale_mv} is below the worst drop, {top_mv:.2f} mV")
        top_mv = arguments.scale_mv
    if top_mv <= 0.0:
        top_mv = 1.0

    arguments.out.mkdir(parents=True, exist_ok=True)
    summary = [f"{'load':6s} {'rail':4s} {'worst mV':>9s} {'% of ' + format(arguments.supply, '.2f') + ' V':>12s}  "
               f"{'x um':>8s} {'y um':>8s}  pins    instance"]
    for load, rail, instances, places, drops in maps:
        worst_index = int(np.argmax(drops))
        worst_mv = float(drops[worst_index])
        percent = 100.0 * worst_mv / (1000.0 * arguments.supply)
        x, y = places[worst_index]
        title = [f"{rail}, {load} load",
                 f"worst drop {worst_mv:.2f} mV ({percent:.2f}% of {arguments.supply:.2f} V)",
                 f"at x {x:.2f} um, y {y:.2f} um"]
        picture = arguments.out / f"ir_{rail}_{load}.png"
        draw_map(picture, title, die, places, drops, worst_index, top_mv)
        summary.append(f"{load:6s} {rail:4s} {worst_mv:9.2f} {percent:12.2f}  {x:8.2f} {y:8.2f}  {len(drops):6d}  "
                       f"{instances[worst_index]}")
    text = "\n".join(summary) + "\n"
    (arguments.out / "ir_summary.txt").write_text(text)
    print(text, end="")
    print(f"ir_map: {len(maps)} maps in {arguments.out}")


if __name__ == "__main__":
    main()
