#!/usr/bin/env python3
# ============================================================================
# region_usage.py : cell density and routing track use by region of a DEF
# ============================================================================

"""Cell density and routing track use inside named boxes of a placed or
routed DEF.

Density is the area of placed standard cells (taps and spares included,
fill excluded) over the free area of the box, which leaves out macros and
placement blockages. Track use is the length of the signal and clock wires
of each layer inside the box over the length of the layer's tracks there,
from the technology LEF's pitch and direction.
"""

import argparse
import gzip
import re
import sys


def read_lef(paths):
    layers = {}
    sizes = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for name, body in re.findall(r"^LAYER (\S+)\n(.*?)^END \1", text, re.MULTILINE | re.DOTALL):
            if "TYPE ROUTING" not in body:
                continue
            pitch = re.search(r"PITCH ([\d.]+)", body)
            direction = re.search(r"DIRECTION (\S+)", body)
            if pitch and direction:
                layers[name] = (float(pitch.group(1)), direction.group(1))
        for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.MULTILINE | re.DOTALL):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS (\S+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)), kind.group(1) if kind else "")
    return layers, sizes


def overlap(a0, a1, b0, b1):
    return max(0.0, min(a1, b1) - max(a0, b0))


def read_def(path, sizes):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    cells = []
    blocks = []
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for name, master, status, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+) .*?\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components, re.MULTILINE):
        if master not in sizes:
            sys.exit(f"region_usage: no LEF size for {master} in {path}")
        width, height, kind = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height)
        if kind in ("BLOCK", "RING", "PAD"):
            blocks.append(box)
        elif not master.startswith("FILLER") and not master.startswith("DECAP"):
            cells.append(box)
    wires = []
    if "\nNETS" in text:
        nets = text[text.index("\nNETS"):text.index("END NETS")]
        for statement in nets.split(";"):
            for layer, points in re.findall(r"(?:ROUTED|NEW) (M\d+)([^\n]*)", statement):
                points = re.sub(r"RECT \([^)]*\)", "", points)
                coords = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", points)
                previous = None
                for x, y in coords:
                    if previous is None:
                        current = (int(x), int(y))
                    else:
                        current = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                        wires.append((layer, previous[0] / units, previous[1] / units, current[0] / units, current[1] / units))
                    previous = current
    return cells, blocks, wires


def partition_regions(path, sizes, master, inset):
    """Pockets, central channel and column channels of the tile, from the
    places of its partitions and the die less the core's inset."""
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    core = (die[0] + inset, die[1] + inset, die[2] - inset, die[3] - inset)
    width, height, _ = sizes[master]
    boxes = []
    for x, y in re.findall(rf"^\s*- \S+ {master} \+ (?:FIXED|PLACED|FIRM) \( (\d+) (\d+) \)", text, re.MULTILINE):
        boxes.append((int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height))
    if len(boxes) != 4:
        raise ValueError(f"{path}: {len(boxes)} instances of {master}, not 4")
    west = sorted((b for b in boxes if b[0] < (core[0] + core[2]) / 2), key=lambda b: b[1])
    east = sorted((b for b in boxes if b[0] >= (core[0] + core[2]) / 2), key=lambda b: b[1])
    return [
        ("sw_pocket", core[0], core[1], west[0][2], west[0][1]),
        ("central", west[0][2], core[1], east[0][0], core[3]),
        ("ne_pocket", east[1][0], east[1][3], core[2], core[3]),
        ("west_channel", west[0][0], west[0][3], west[0][2], west[1][1]),
        ("east_channel", east[0][0], east[0][3], east[0][2], east[1][1]),
    ]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--region", nargs=5, action="append", default=[], metavar=("NAME", "X0", "Y0", "X1", "Y1"))
    parser.add_argument("--partitions", metavar="MASTER", help="take the tile's pockets and channels from this block's places")
    parser.add_argument("--inset", type=float, default=2.16, help="core inset from the die edge, um")
    parser.add_argument("--layers", nargs="+", default=["M2", "M3", "M4", "M5", "M6", "M7"])
    args = parser.parse_args()

    layers, sizes = read_lef(args.lef)
    cells, blocks, wires = read_def(args.def_file, sizes)
    regions = [(name, *corners) for name, *corners in args.region]
    if args.partitions:
        regions += partition_regions(args.def_file, sizes, args.partitions, args.inset)
    if not regions:
        sys.exit("region_usage: no region given")
    missing = [layer for layer in args.layers if layer not in layers]
    if missing:
        sys.exit(f"region_usage: no pitch for {missing} in the LEF")

    print(f"{'region':<16} {'box (um)':<30} {'free um2':>9} {'density':>8} " + " ".join(f"{layer:>6}" for layer in args.layers))
    for name, *corners in regions:
        x0, y0, x1, y1 = map(float, corners)
        area = (x1 - x0) * (y1 - y0)
        taken = sum(overlap(x0, x1, b[0], b[2]) * overlap(y0, y1, b[1], b[3]) for b in blocks)
        free = area - taken
        used = sum(overlap(x0, x1, c[0], c[2]) * overlap(y0, y1, c[1], c[3]) for c in cells)
        shares = []
        for layer in args.layers:
            pitch, direction = layers[layer]
            if direction == "HORIZONTAL":
                capacity = (y1 - y0) / pitch * (x1 - x0)
                length = sum(overlap(x0, x1, min(w[1], w[3]), max(w[1], w[3])) for w in wires
                             if w[0] == layer and w[2] == w[4] and y0 <= w[2] <= y1)
            else:
                capacity = (x1 - x0) / pitch * (y1 - y0)
                length = sum(overlap(y0, y1, min(w[2], w[4]), max(w[2], w[4])) for w in wires
                             if w[0] == layer and w[1] == w[3] and x0 <= w[1] <= x1)
            shares.append(100.0 * length / capacity if capacity > 0 else 0.0)
        box = f"{x0:.1f},{y0:.1f} {x1:.1f},{y1:.1f}"
        density = 100.0 * used / free if free > 0 else 0.0
        print(f"{name:<16} {box:<30} {free:>9.0f} {density:>7.1f}% " + " ".join(f"{share:>5.1f}%" for share in shares))
    return 0


if __name__ == "__main__":
    sys.exit(main())
