#!/usr/bin/env python3
# ============================================================================
# edit_gds.py : one cell moved, swapped or doubled, or metal added
# ============================================================================

import argparse
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "../../flow/checks"))
from base_layers_xor import routing_layers  # noqa: E402

LVT = "_ASAP7_75t_L"
SLVT = "_ASAP7_75t_SL"
SPECIAL = ("FILLER", "TAPCELL", "DECAP", "TIEHI", "TIELO")

parser = argparse.ArgumentParser()
parser.add_argument("edit", choices=["move", "swap", "double", "metal"])
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--top", default="kampar_mxu")
parser.add_argument("--layer-map", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/KLayout/asap7.lyt"))
parser.add_argument("--index", type=int, default=0, help="which LVT logic cell of the top, in file order")
parser.add_argument("--step", type=float, default=0.054, help="move in um, one placement site of the kit")
options = parser.parse_args()

layout = db.Layout()
layout.read(options.source)
top = layout.cell(options.top)
if top is None:
    sys.exit(f"{options.source}: no cell {options.top}")

# LVT logic cells of the top whose SLVT twin is in the file
candidates = []
for instance in top.each_inst():
    name = layout.cell(instance.cell_index).name
    if name.endswith(LVT) and not name.startswith(SPECIAL) and layout.cell(name[:-len(LVT)] + SLVT) is not None:
        candidates.append(instance)
        if len(candidates) > options.index:
            break
if len(candidates) <= options.index:
    sys.exit(f"{options.source}: only {len(candidates)} LVT logic cells with an SLVT twin in {options.top}")
instance = candidates[options.index]
name = layout.cell(instance.cell_index).name
place = instance.dcplx_trans.disp

if options.edit == "move":
    instance.transform(db.DTrans(options.step, 0))
    print(f"{options.target}: {name} at ({place.x:.3f}, {place.y:.3f}) moved by {options.step} um in x")
elif options.edit == "swap":
    twin = layout.cell(name[:-len(LVT)] + SLVT)
    instance.cell_index = twin.cell_index()
    print(f"{options.target}: {name} at ({place.x:.3f}, {place.y:.3f}) swapped to {twin.name}")
elif options.edit == "double":
    top.insert(db.CellInstArray(instance.cell_index, instance.trans))
    print(f"{options.target}: {name} at ({place.x:.3f}, {place.y:.3f}) placed a second time on itself")
else:
    # One M3 wire with a V2 via under it, near the cell, layers from the map
    routing = routing_layers(options.layer_map)
    wire = db.DBox(place.x, place.y, place.x + 2.0, place.y + 0.072)
    via = db.DBox(place.x + 1.0, place.y, place.x + 1.072, place.y + 0.072)
    top.shapes(layout.layer(routing["M3"], 0)).insert(wire)
    top.shapes(layout.layer(routing["V2"], 0)).insert(via)
    print(f"{options.target}: M3 wire {wire} and V2 via {via} added on {routing['M3']}/0 and {routing['V2']}/0")

layout.write(options.target)
