#!/usr/bin/env python3
# ============================================================================
# base_layers_xor.py : two GDS files compared outside the metal and via layers
# ============================================================================
"""XOR of a base GDS and its metal-only ECO on every layer and datatype of
either file, except the GDS layers that the kit's LEF/DEF layer map gives to
M1 to M9 and V1 to V9. Both trees are flattened from the named top cell.
Labels on a compared layer count by string and position."""

import argparse
import collections
import re
import sys
import time
import traceback
import xml.etree.ElementTree as tree

import klayout.db as db

ROUTING = [f"M{n}" for n in range(1, 10)] + [f"V{n}" for n in range(1, 10)]
NAME = "base-layers-xor"


class CheckError(Exception):
    pass


def routing_layers(lyt):
    """GDS layer number of each metal and via in the LEF/DEF layer map."""
    numbers = {}
    for node in tree.parse(lyt).getroot().iter("lefdef"):
        mapping = node.findtext("layer-map") or ""
        for name, layer in re.findall(r"'\s*([\w.]+)\s*:\s*(\d+)/\d+\s*'", mapping):
            if name in ROUTING:
                numbers[name] = int(layer)
    missing = [name for name in ROUTING if name not in numbers]
    if missing:
        raise CheckError(f"no {' '.join(missing)} in the LEF/DEF layer map of {lyt}")
    return numbers


def layer_names(lyp):
    names = {}
    if not lyp:
        return names
    for node in tree.parse(lyp).getroot().iter("properties"):
        source = re.match(r"\s*(\d+)/(\d+)@", node.findtext("source") or "")
        label = re.match(r"\s*\d+\s*/\s*\d+\s+(.+)", node.findtext("name") or "")
        if source and label:
            names[(int(source.group(1)), int(source.group(2)))] = label.group(1).strip()
    return names


def read(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError(f"{path} cannot be read: {error}")
    top = layout.cell(top_name)
    if top is None:
        raise CheckError(f"{path}: no cell {top_name}")
    return layout, top


def flat_counts(layout, top):
    """Shapes and texts per layer under the top, each cell counted once per placement."""
    placed = collections.Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        if placed[index] == 0:
            continue
        for instance in layout.cell(index).each_inst():
            placed[instance.cell_index] += placed[index] * instance.size()

    shapes = collections.Counter()
    texts = collections.Counter()
    strings = collections.defaultdict(set)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        for cell_index, times in placed.items():
            cell_shapes = layout.cell(cell_index).shapes(index)
            if cell_shapes.is_empty():
                continue
            labels = [shape.text_string for shape in cell_shapes.each(db.Shapes.STexts)]
            shapes[key] += (cell_shapes.size() - len(labels)) * times
            texts[key] += len(labels) * times
            strings[key].update(labels)
    return placed, shapes, texts, strings


def blank_placements(layout, top, placed):
    """Flat placements of cells that hold no layout at all (abstract-only macros)."""
    blank = [index for index in placed if index != top.cell_index() and layout.cell(index).is_empty()]
    found = collections.Counter()
    if not blank:
        return found
    walker = db.RecursiveInstanceIterator(layout, top)
    walker.targets = blank
    while not walker.at_end():
        found[(walker.inst_cell().name, str(walker.trans() * walker.inst_trans()))] += 1
        walker.next()
    return found


def deep_region(layout, top, key, store):
    index = layout.find_layer(*key)
    if index is None:
        return db.Region(), db.Texts()
    return db.Region(top.begin_shapes_rec(index), store), db.Texts(top.begin_shapes_rec(index), store)


def micron(point, dbu):
    return f"({point.x * dbu:.3f}, {point.y * dbu:.3f})"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--eco-top", help="top cell of the ECO file, the base's unless named")
    parser.add_argument("--layer-map", required=True, help="KLayout technology file of the kit")
    parser.add_argument("--layer-names", help="KLayout layer properties file, for names only")
    parser.add_argument("--threads", type=int, default=4)
    options = parser.parse_args()
    started = time.time()

    print(f"{NAME}: base {options.base}, ECO {options.eco}, top {options.top}")

    # Excluded layers
    routing = routing_layers(options.layer_map)
    excluded = set(routing.values())
    names = layer_names(options.layer_names)

    # Layouts and their flat counts
    base, base_top = read(options.base, options.top)
    eco, eco_top = read(options.eco, options.eco_top or options.top)
    if abs(base.dbu - eco.dbu) > 1e-12:
        raise CheckError(f"database units differ: {base.dbu} against {eco.dbu}")
    dbu = base.dbu
    base_placed, base_shapes, base_texts, base_strings = flat_counts(base, base_top)
    eco_placed, eco_shapes, eco_texts, eco_strings = flat_counts(eco, eco_top)
    present = {key for key in set(base_shapes) | set(base_texts) | set(eco_shapes) | set(eco_texts)
               if base_shapes[key] + base_texts[key] + eco_shapes[key] + eco_texts[key] > 0}
    print(f"read and counted in {time.time() - started:.0f} s")

    print()
    print("Layers excluded, from the layer map")
    print(f"  {'layer':<6} {'GDS':>4}  {'base datatypes':<16} {'ECO datatypes':<16}")
    for name in ROUTING:
        number = routing[name]
        found = [sorted(d for (l, d) in present if l == number and counts[(l, d)] > 0)
                 for counts in (base_shapes + base_texts, eco_shapes + eco_texts)]
        print(f"  {name:<6} {number:>4}  {' '.join(map(str, found[0])) or '-':<16} {' '.join(map(str, found[1])) or '-':<16}")

    included = sorted(key for key in present if key[0] not in excluded)
    if not included:
        raise CheckError("no layer left to compare")

    # XOR per layer, hierarchical
    store = db.DeepShapeStore()
    store.threads = options.threads
    rows = []
    for key in included:
        layer_started = time.time()
        base_region, base_labels = deep_region(base, base_top, key, store)
        eco_region, eco_labels = deep_region(eco, eco_top, key, store)
        difference = base_region ^ eco_region
        count = difference.count()
        area = difference.area() * dbu * dbu
        where = difference.bbox()

        # Labels become small squares per string, so that equal positions
        # with different strings still differ.
        label_count = 0
        for string in sorted(base_strings[key] | eco_strings[key]):
            markers = base_labels.with_text(string, False).polygons(1) ^ eco_labels.with_text(string, False).polygons(1)
            label_count += markers.count()
            if not markers.is_empty():
                where = where + markers.bbox()

        if base_shapes[key] + base_texts[key] == 0:
            result = "ECO only"
        elif eco_shapes[key] + eco_texts[key] == 0:
            result = "base only"
        elif count or label_count:
            result = "DIFF"
        elif base_shapes[key] != eco_shapes[key] or base_texts[key] != eco_texts[key]:
            # A shape or cell placed twice on itself merges away in the XOR
            result = "COUNT"
        else:
            result = "same"
        rows.append((key, count, area, label_count, where, result, time.time() - layer_started))

    print()
    print("Layers compared")
    print(f"  {'layer':<8} {'name':<18} {'base shapes':>12} {'ECO shapes':>12} {'base texts':>11} {'ECO texts':>11}"
          f" {'XOR count':>10} {'XOR um2':>10} {'XOR texts':>10} {'time s':>7}  result")
    for key, count, area, label_count, where, result, seconds in rows:
        print(f"  {key[0]:>3}/{key[1]:<4} {names.get(key, '-'):<18} {base_shapes[key]:>12} {eco_shapes[key]:>12}"
              f" {base_texts[key]:>11} {eco_texts[key]:>11} {count:>10} {area:>10.4f} {label_count:>10} {seconds:>7.1f}  {result}")

    # Cells without layout are invisible to the XOR, so their places are
    # compared instead. The kit's SRAM stand-ins have no GDS.
    base_blank = blank_placements(base, base_top, base_placed)
    eco_blank = blank_placements(eco, eco_top, eco_placed)
    moved = sorted((base_blank - eco_blank) + (eco_blank - base_blank))
    print()
    print(f"Cells without layout: {sum(base_blank.values())} placements in base, {sum(eco_blank.values())} in ECO,"
          f" {len(moved)} not in both")
    for cell, placement in moved[:10]:
        side = "base" if (cell, placement) in base_blank else "ECO"
        print(f"  {cell} at {placement} in {side} only")

    failed = [row for row in rows if row[5] != "same"]
    print()
    for key, count, area, label_count, where, result, seconds in failed:
        title = " ".join([f"{key[0]}/{key[1]}"] + ([names[key]] if key in names else []))
        print(f"{title}: {result}, {count} polygons of {area:.4f} um2 and {label_count} labels,"
              f" within {micron(where.p1, dbu)} to {micron(where.p2, dbu)}")
    print(f"{len(included)} layers compared, {len(routing)} metal and via layers excluded, {time.time() - started:.0f} s")
    if failed or moved:
        layers = " ".join(f"{row[0][0]}/{row[0][1]}" for row in failed)
        print(f"{len(failed)} of {len(included)} layers differ{': ' + layers if layers else ''},"
              f" {len(moved)} placements of cells without layout differ")
        return 1
    return 0


if __name__ == "__main__":
    # A check that cannot run fails like one that finds a difference.
    try:
        status = main()
    except (CheckError, RuntimeError, OSError, tree.ParseError) as error:
        print(f"{NAME}: {error}")
        status = 1
    except Exception:
        traceback.print_exc(file=sys.stdout)
        status = 1
    print(f"{NAME}: {'FAIL' if status else 'PASS'}")
    sys.exit(status)
