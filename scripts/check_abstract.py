#!/usr/bin/env python3
"""Check an abstract LEF against the block's GDS: its size, and each pin shape on metal of its own layer."""

import argparse
import re
import sys
from collections import Counter, defaultdict

import klayout.db as db


def fail(message):
    print(f"FAIL check_abstract: {message}")
    sys.exit(1)


def read_lef(path):
    """The macro's name and size in um, and its pins as (name, use, layer, box in um)."""
    name, size, pins = None, None, []
    pin = use = layer = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            name = words[1]
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin, use, layer = words[1], "SIGNAL", None
        elif words[0] == "USE" and pin:
            use = words[1]
        elif words[0] == "LAYER" and pin:
            layer = words[1]
        elif words[0] == "RECT" and pin:
            pins.append((pin, use, layer, tuple(float(word) for word in words[1:5])))
        elif words[0] == "END" and pin and words[1:] == [pin]:
            pin = None
        elif words[0] == "OBS":
            pin = None
    if name is None or size is None:
        fail(f"{path} has no MACRO or no SIZE")
    return name, size, pins


def read_layer_map(path):
    """GDS layer and datatype of each metal's drawn shapes, from the platform's KLayout technology. Pin shapes
    don't count, because a pin purpose with no drawn metal under it is no connection for the top."""
    text = open(path).read()
    found = defaultdict(list)
    for metal, purpose, number, datatype in re.findall(r"'(M\d+)(\.PIN)? : (\d+)/(\d+)'", text):
        if not purpose:
            found[metal].append((int(number), int(datatype)))
    if not found:
        fail(f"no metal layers in {path}")
    return found


def edge_of(box, size, tolerance=1e-3):
    left, bottom, right, top = box
    width, height = size
    edges = [side for side, touches in (("west", left <= tolerance), ("east", right >= width - tolerance),
                                        ("south", bottom <= tolerance), ("north", top >= height - tolerance)) if touches]
    return edges[0] if len(edges) == 1 else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layers", required=True, help="KLayout technology file with the layer map")
    args = parser.parse_args()

    name, size, pins = read_lef(args.lef)
    layer_map = read_layer_map(args.layers)

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(name)
    if top is None:
        fail(f"{args.gds} has no cell {name}")
    dbu = layout.dbu
    bbox = top.dbbox()
    if (round(bbox.left, 3), round(bbox.bottom, 3)) != (0, 0) or \
            (round(bbox.width(), 3), round(bbox.height(), 3)) != (round(size[0], 3), round(size[1], 3)):
        fail(f"LEF SIZE {size[0]} BY {size[1]} differs from the GDS cell's bounding box {bbox}")

    # GDS layers of each pin layer
    indices = {}
    for layer in sorted({pin[2] for pin in pins}):
        if layer not in layer_map:
            fail(f"pin layer {layer} is not in the layer map")
        indices[layer] = [index for index in (layout.find_layer(*pair) for pair in layer_map[layer]) if index is not None]

    misses = []
    edges = Counter()
    for pin, use, layer, box in pins:
        shape = db.Box(*(round(value / dbu) for value in box))
        metal = db.Region()
        for index in indices[layer]:
            metal.insert(top.begin_shapes_rec_touching(index, shape))
        if not (db.Region(shape) - metal).is_empty():
            misses.append(f"{pin} {layer} ({' '.join(f'{value:g}' for value in box)})")
        if use == "SIGNAL":
            edges[(edge_of(box, size), layer)] += 1
    if misses:
        for miss in misses[:20]:
            print(f"  not on {miss.split()[1]} in the GDS: {miss}")
        fail(f"{len(misses)} of {len(pins)} pin shapes are not on drawn metal of their layer in {args.gds}")
    if any(edge is None for edge, layer in edges):
        fail("some signal pins touch no edge or two")

    print(f"check_abstract: {name} is {size[0]:g} x {size[1]:g} um in both views")
    for (edge, layer), count in sorted(edges.items()):
        print(f"check_abstract: {count:5d} signal pin shapes on the {edge} edge on {layer}")
    supply = Counter(pin[0] for pin in pins if pin[1] in ("POWER", "GROUND"))
    for net, count in sorted(supply.items()):
        print(f"check_abstract: {count:5d} {net} shapes")
    print(f"PASS check_abstract: all {len(pins)} pin shapes lie on drawn metal of their layer in the GDS")


if __name__ == "__main__":
    main()
