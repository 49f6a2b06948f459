#!/usr/bin/env python3
# ============================================================================
# leakage.py : leakage of a netlist from the Liberty of one corner
# ============================================================================
"""Sums the leakage of every cell of a netlist, each cell's leakage being the
mean over its input states of the Liberty's state-dependent values on the
supply (or cell_leakage_power where the Liberty gives no states)."""

import argparse
import collections
import gzip
import re
import sys


def read_leakage(path):
    opener = gzip.open if path.endswith(".gz") else open
    text = opener(path, "rt").read()
    unit = re.search(r'leakage_power_unit\s*:\s*"?1?(\w+)"?', text)
    scale = {"pW": 1e-12, "nW": 1e-9, "uW": 1e-6, "mW": 1e-3}.get(unit.group(1) if unit else "", None)
    if scale is None:
        sys.exit(f"leakage: no leakage_power_unit in {path}")
    cells = {}
    for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        start = match.end()
        end = text.find("\n  cell (", start)
        body = text[start:end if end > 0 else len(text)]
        values = [float(v) for v in re.findall(r"leakage_power\s*\(\)\s*\{\s*value\s*:\s*([-\d.eE+]+)", body)]
        states = [v for v in values if v != 0.0]
        if states:
            cells[match.group(1)] = sum(states) / len(states) * scale
        else:
            total = re.search(r"cell_leakage_power\s*:\s*([-\d.eE+]+)", body)
            cells[match.group(1)] = float(total.group(1)) * scale if total else 0.0
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--skip", nargs="*", default=[], help="hardened blocks, counted at their own level")
    options = parser.parse_args()

    leakage = {}
    for path in options.lib:
        leakage.update(read_leakage(path))

    text = open(options.netlist).read()
    counts = collections.Counter(re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", text, re.M))
    kinds = collections.defaultdict(float)
    flavours = collections.defaultdict(lambda: [0, 0.0])
    unknown = []
    for cell, count in counts.items():
        if cell in ("module", "input", "output", "wire", "assign", "inout") or cell in options.skip:
            continue
        if cell not in leakage:
            unknown.append(cell)
            continue
        if cell.startswith("fake"):
            kind = "memories"
        elif cell.startswith(("SDF", "DFF", "ICG")):
            kind = "flops and gates"
        else:
            kind = "other cells"
        kinds[kind] += leakage[cell] * count
        flavour = re.search(r"_ASAP7_75t_(SL|L)$", cell)
        if flavour:
            flavours[flavour.group(1)][0] += count
            flavours[flavour.group(1)][1] += leakage[cell] * count
    if unknown:
        sys.exit(f"leakage: cells without Liberty: {' '.join(sorted(unknown))}")
    for kind in ("flops and gates", "other cells", "memories"):
        print(f"{kind:20s} {kinds[kind] * 1e3:9.4f} mW")
    logic = kinds["flops and gates"] + kinds["other cells"]
    print(f"{'logic':20s} {logic * 1e3:9.4f} mW")

    # Leakage and count of each threshold flavour over the kit's cells
    cells = sum(count for count, _ in flavours.values())
    for tag, name in (("L", "LVT"), ("SL", "SLVT")):
        count, value = flavours[tag]
        print(f"{name + ' cells':20s} {value * 1e3:9.4f} mW  {count} cells, "
              f"{100.0 * count / cells if cells else 0.0:.1f} %")


if __name__ == "__main__":
    main()
