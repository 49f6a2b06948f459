#!/usr/bin/env python3
# ============================================================================
# merge_gds.py : final DEF streamed to GDS with the cells' layouts
# ============================================================================

import argparse
import os
import re
import sys
import xml.etree.ElementTree as tree

import klayout.db as db

PIN_DATATYPE = 251
DRAWING_DATATYPE = 0


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path) as handle:
            names.update(re.findall(r"^\s*MACRO\s+(\S+)", handle.read(), re.M))
    return names


def technology(lyt):
    """Database unit and LEF/DEF layer map of a KLayout technology file."""
    root = tree.parse(lyt).getroot()
    for node in root.iter("lefdef"):
        mapping = node.find("layer-map")
        if mapping is not None and mapping.text:
            entries = re.findall(r"'([^']+)'", mapping.text)
            return float(root.findtext("dbu")), db.LayerMap.from_string("\n".join(entries))
    sys.exit(f"merge_gds: no LEF/DEF layer map in {lyt}")


def fill_cell(target, cell, source, source_cell, done):
    """Copy a library cell's shapes and instances into an empty cell, by name."""
    for index in source.layer_indexes():
        shapes = source_cell.shapes(index)
        if shapes.is_empty():
            continue
        cell.shapes(target.layer(source.get_info(index))).insert(shapes)
    for instance in source_cell.each_inst():
        child_source = source.cell(instance.cell_index)
        child = target.cell(child_source.name)
        if child is None:
            child = target.create_cell(child_source.name)
        if child.cell_index() not in done:
            done.add(child.cell_index())
            fill_cell(target, child, source, child_source, done)
        array = instance.cell_inst.dup()
        array.cell_index = child.cell_index()
        cell.insert(array)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--layer-map", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="*", default=[], help="cell layouts, blocks first")
    parser.add_argument("--allow-empty", default="", help="cells that may stay without layout")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    # The reader takes a relative LEF path from the DEF's folder, and skips a
    # file that is not there with only a warning, so every path is made full.
    load = db.LoadLayoutOptions()
    config = load.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in options.lef]
    config.read_lef_with_def = False
    # The cells' layouts are drawn on a finer grid than the DEF's units, so
    # the DEF is read on the technology's own grid.
    config.dbu, config.layer_map = technology(options.layer_map)
    config.create_other_layers = True
    config.produce_obstructions = False
    config.produce_blockages = False
    layout = db.Layout()
    layout.read(options.def_file, load)
    top = layout.cell(options.top)
    if top is None:
        sys.exit(f"merge_gds: no cell {options.top} in {options.def_file}")

    # Cells that came from a LEF macro keep only their abstract, so they are
    # emptied and take their layout from the GDS files instead.
    macros = lef_macros(options.lef[1:])
    empty = {}
    for cell in layout.each_cell():
        if cell.name in macros and cell.cell_index() != top.cell_index():
            cell.clear()
            empty[cell.name] = cell

    done = set()
    for path in options.gds:
        source = db.Layout()
        source.read(path)
        if abs(source.dbu - layout.dbu) > 1e-12:
            source.transform(db.ICplxTrans(source.dbu / layout.dbu))
            source.dbu = layout.dbu
        for name, cell in list(empty.items()):
            source_cell = source.cell(name)
            if source_cell is None or cell.cell_index() in done:
                continue
            done.add(cell.cell_index())
            fill_cell(layout, cell, source, source_cell, done)

    # Pin shapes stand on the pin datatype only. They are copied to the
    # drawing datatype, or the wires of a level above would end short of the
    # metal when this layout is placed there as a block.
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype == PIN_DATATYPE and not top.shapes(index).is_empty():
            drawing = layout.layer(db.LayerInfo(info.layer, DRAWING_DATATYPE))
            top.shapes(drawing).insert(top.shapes(index))

    # Only the top's own tree is written, and no cell may stay empty unless
    # it matches the allowed names.
    allowed = re.compile(options.allow_empty) if options.allow_empty else None
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(options.top).copy_tree(top)
    missing = []
    for cell in result.each_cell():
        if cell.is_empty() and cell.name != options.top:
            if allowed and allowed.fullmatch(cell.name):
                print(f"merge_gds: {cell.name} has no layout and stays empty")
            else:
                missing.append(cell.name)
    if missing:
        sys.exit(f"merge_gds: no layout for {' '.join(sorted(missing))}")
    result.write(options.out)
    print(f"merge_gds: wrote {options.out}, {result.cells()} cells")


if __name__ == "__main__":
    main()
