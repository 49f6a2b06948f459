#!/usr/bin/env python3
# ============================================================================
# make_tech.py : ASAP7 set-up generated from the installed kit
# ============================================================================

import argparse
import gzip
import hashlib
import os
import re
import sys

# ----------------------------------------------------------------------------
# Choices
# ----------------------------------------------------------------------------

# LVT carries the flops, the clock tree and hold buffers. SLVT is allowed for
# late logic under the cap below. RVT is not read, because it is slower than
# LVT and no target asks for leakage.
FLAVOURS = {"LVT": "L", "SLVT": "SL"}
PRIMARY = "LVT"

# The limit is 35 % of cells. The flow holds 32 % so that a later repair pass
# can add some SLVT cells before the next count without crossing the limit.
SLVT_LIMIT = 0.35
SLVT_CAP = 0.32

# Cell families read from the kit, and the three corners.
FAMILIES = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
CORNERS = ["SS", "TT", "FF"]

# Macros of this design, with typical views only.
MACROS = ["fakeram_256x64", "fakeregfile_128x64", "fakeregfile_64x64"]

# Flops with a scan twin of the same function and drive. DFFHQx4 has a true
# Q and no twin, so it would stay out of every chain.
SCAN_TWINS = {
    "DFFHQNx1": "SDFHx1",
    "DFFHQNx2": "SDFHx2",
    "DFFHQNx3": "SDFHx3",
}

# Sequential cells that no step may use: flops without a scan twin, falling
# edge flops (the design has one rising clock), the asynchronous set/reset flop
# (no scan twin has one) and latches (the design has none).
SEQUENTIAL_BARRED = [
    r"DFFHQx4", r"DFFLQ.*", r"DFFASRHQNx1", r"DHLx.*", r"DLLx.*", r"SDFL.*",
]

# Weak drives (xp33, xp25, xp2) are slowest at SS and are replaced on every
# late path anyway. Cells of seven inputs and more crowd the M1 pins of a
# 7.5-track row and are barred for routability.
WEAK_DRIVE = r".*(xp33|xp25|xp2)$"
MAX_INPUTS = 6

# The DC clock gates are more than twice the size of the plain ones of the
# same drive, which serve the clock gate wrapper.
GATE_BARRED = [r"ICGx.*DC"]

# Delay cells serve hold repair only, clock inverters the tree only.
HOLD_CELLS = ["HB1xp67", "HB2xp67", "HB3xp67", "HB4xp67", "BUFx2"]
CLOCK_TREE_BUFFERS = ["BUFx4", "BUFx8", "BUFx12"]
CLOCK_TREE_ROOT = "BUFx16f"
CLOCK_ONLY = [r"CKINVDCx.*"]

# Swapped in by the flow, never by synthesis.
SYNTHESIS_BARRED = [r"SDF.*"]

TIE_HIGH = ("TIEHIx1", "H")
TIE_LOW = ("TIELOx1", "L")
TAP_CELL = "TAPCELL"
FILL_CELLS = ["FILLERxp5", "FILLER", "DECAPx1", "DECAPx2", "DECAPx4",
              "DECAPx6", "DECAPx10"]

# Clock nets are estimated on M5, as routed, and not by the platform's mean of
# all layers (51 ohm/um against 19).
CLOCK_LAYER = "M5"

# ----------------------------------------------------------------------------
# Kit readers
# ----------------------------------------------------------------------------


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def liberty_cells(path):
    """Cell name -> (area, input pin count) of one Liberty file."""
    text = read_text(path)
    cells = {}
    starts = [m for m in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text)]
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        body = text[match.end():end]
        area = re.search(r"\barea\s*:\s*([\d.eE+-]+)", body)
        inputs = 0
        for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\}", body, re.S):
            if re.search(r"direction\s*:\s*input", pin.group(2)) and pin.group(1) not in ("VDD", "VSS"):
                inputs += 1
        cells[match.group(1)] = (float(area.group(1)) if area else 0.0, inputs)
    return cells


def find_one(folder, pattern):
    found = sorted(name for name in os.listdir(folder) if re.fullmatch(pattern, name))
    if len(found) != 1:
        sys.exit(f"make_tech: expected one file like {pattern} in {folder}, found {found}")
    return os.path.join(folder, found[0])


def platform_layer_rc(path):
    """Layer and via values of the platform's fitted setRC.tcl."""
    layers, vias, wires = {}, {}, {}
    for line in read_text(path).splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        option = dict(zip(words[1::2], words[2::2]))
        if words[0] == "set_layer_rc" and "-layer" in words:
            layer = words[words.index("-layer") + 1]
            layers[layer] = (float(option["-resistance"]), float(option["-capacitance"]))
        elif words[0] == "set_layer_rc" and "-via" in words:
            vias[words[words.index("-via") + 1]] = float(option["-resistance"])
        elif words[0] == "set_wire_rc":
            kind = "signal" if "-signal" in words else "clock"
            wires[kind] = (float(words[words.index("-resistance") + 1]),
                           float(words[words.index("-capacitance") + 1]))
    return layers, vias, wires


def extraction_rules(path):
    """Per metal: (width, resistance per um, capacitance per um at minimum pitch)."""
    lines = read_text(path).splitlines()
    result = {}
    index = 0
    while index < len(lines):
        line = lines[index].strip()
        resistance = re.fullmatch(r"Metal (\d+) RESOVER 0", line)
        over = re.fullmatch(r"Metal (\d+) OVER 0", line)
        if resistance or over:
            metal = int((resistance or over).group(1))
            width = float(re.search(r"width ([\d.]+)", lines[index + 1]).group(1))
            rows = []
            index += 2
            while not lines[index].strip().startswith("END"):
                rows.append([float(v) for v in lines[index].split()])
                index += 1
            entry = result.setdefault(metal, {"width": width})
            if resistance:
                entry["resistance"] = rows[0][3]
            else:
                entry["capacitance"] = coupled_capacitance(rows, width)
        index += 1
    return result


def coupled_capacitance(rows, spacing):
    """Two neighbours at minimum spacing plus fringe, interpolated, in fF/um."""
    rows = sorted(rows)
    for low, high in zip(rows, rows[1:]):
        if low[0] <= spacing <= high[0]:
            share = (spacing - low[0]) / (high[0] - low[0])
            coupling = low[1] + share * (high[1] - low[1])
            fringe = low[2] + share * (high[2] - low[2])
            return (2 * coupling + fringe) * 1000.0
    return (2 * rows[0][1] + rows[0][2]) * 1000.0


# ----------------------------------------------------------------------------
# Cell lists
# ----------------------------------------------------------------------------


def barred_by_rule(base, inputs):
    patterns = SEQUENTIAL_BARRED + GATE_BARRED + CLOCK_ONLY
    if any(re.fullmatch(p, base) for p in patterns):
        return True
    if re.fullmatch(WEAK_DRIVE, base) or base.startswith("HB"):
        return True
    return inputs > MAX_INPUTS


def full_names(bases, tag):
    return [f"{base}_ASAP7_75t_{tag}" for base in bases]


def tcl_list(items, indent):
    pad = " " * indent
    return "[list \\\n" + " \\\n".join(pad + item for item in items) + "]"


def make_list(items):
    return " \\\n\t".join(items)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True, help="ASAP7 platform folder of the flow")
    parser.add_argument("--out", required=True, help="output folder (build/tech)")
    options = parser.parse_args()

    platform = os.path.realpath(options.platform)
    lib_dir = os.path.join(platform, "lib", "NLDM")
    lef_dir = os.path.join(platform, "lef")
    os.makedirs(options.out, exist_ok=True)

    # Kit files
    libs = {corner: [] for corner in CORNERS}
    for flavour in FLAVOURS:
        for corner in CORNERS:
            for family in FAMILIES:
                libs[corner].append(find_one(lib_dir, rf"asap7sc7p5t_{family}_{flavour}_{corner}_nldm_\d+\.lib(\.gz)?"))
    macro_libs = [find_one(lib_dir, rf"{macro}\.lib") for macro in MACROS]
    macro_lefs = [find_one(lef_dir, rf"{macro}\.lef") for macro in MACROS]
    tech_lef = find_one(lef_dir, r"asap7_tech_1x_\d+\.lef")
    cell_lefs = [find_one(lef_dir, rf"asap7sc7p5t_28_{tag}_1x_\d+a?\.lef") for tag in FLAVOURS.values()]

    # Cells of the slow corner, by flavour
    cells = {}
    for path in libs["SS"]:
        cells.update(liberty_cells(path))
    if not cells:
        sys.exit("make_tech: no cells read from the slow corner")

    dont_use = []
    for name, (_, inputs) in sorted(cells.items()):
        match = re.fullmatch(r"(\w+)_ASAP7_75t_(L|SL)", name)
        if match and barred_by_rule(match.group(1), inputs):
            dont_use.append(name)
    synthesis_dont_use = dont_use + sorted(
        name for name in cells
        if any(re.fullmatch(p + r"_ASAP7_75t_(L|SL)", name) for p in SYNTHESIS_BARRED))

    tag = FLAVOURS[PRIMARY]
    hold = full_names(HOLD_CELLS, tag)
    tree = full_names(CLOCK_TREE_BUFFERS, tag)
    root = full_names([CLOCK_TREE_ROOT], tag)[0]
    twins = {full_names([flop], tag)[0]: full_names([scan], tag)[0] for flop, scan in SCAN_TWINS.items()}
    for flavour_tag in FLAVOURS.values():
        if flavour_tag != tag:
            twins.update({full_names([flop], flavour_tag)[0]: full_names([scan], flavour_tag)[0]
                          for flop, scan in SCAN_TWINS.items()})
    fills = full_names(FILL_CELLS, tag)
    tap = full_names([TAP_CELL], tag)[0]
    tie_high = full_names([TIE_HIGH[0]], tag)[0]
    tie_low = full_names([TIE_LOW[0]], tag)[0]

    # Every named cell must exist, or the lists are wrong for this kit
    named = hold + tree + [root, tie_high, tie_low] + list(twins) + list(twins.values())
    missing = [name for name in named if name not in cells]
    if missing:
        sys.exit(f"make_tech: cells missing from the kit: {' '.join(missing)}")

    # Wire values
    layers, vias, wires = platform_layer_rc(os.path.join(platform, "setRC.tcl"))
    rules = extraction_rules(os.path.join(platform, "rcx_patterns.rules"))
    reference = 7
    for metal in (8, 9):
        name = f"M{metal}"
        if name in layers:
            continue
        scale = rules[metal]["capacitance"] / rules[reference]["capacitance"]
        layers[name] = (rules[metal]["resistance"], layers[f"M{reference}"][1] * scale)
    missing_layers = [f"M{m}" for m in range(1, 10) if f"M{m}" not in layers]
    if missing_layers:
        sys.exit(f"make_tech: no wire values for {' '.join(missing_layers)}")

    digest = hashlib.sha256()
    for path in sorted(set(sum(libs.values(), []) + macro_libs + macro_lefs + cell_lefs + [tech_lef])):
        digest.update(path.encode())
    stamp = digest.hexdigest()[:16]

    # tech.tcl
    header = ("# " + "=" * 76 + "\n# {name} : {what}\n# " + "=" * 76 + "\n"
              "# Generated by flow/setup/make_tech.py from {platform}.\n\n")
    with open(os.path.join(options.out, "tech.tcl"), "w") as out:
        out.write(header.format(name="tech.tcl", what="ASAP7 files and cell lists for the flow",
                                platform=platform))
        out.write("# " + "-" * 76 + "\n# Kit files\n# " + "-" * 76 + "\n\n")
        out.write(f"set tech_lef          {tech_lef}\n")
        out.write(f"set cell_lefs         {tcl_list(cell_lefs, 4)}\n")
        out.write(f"set macro_lefs        {tcl_list(macro_lefs, 4)}\n")
        for corner in CORNERS:
            out.write(f"set libs({corner})          {tcl_list(libs[corner], 4)}\n")
        out.write(f"set macro_libs        {tcl_list(macro_libs, 4)}\n")
        out.write(f"set tracks_tcl        {os.path.join(platform, 'openRoad', 'make_tracks.tcl')}\n")
        out.write("set site              asap7sc7p5t\n")
        out.write("set row_height        0.270\n")
        out.write("set site_width        0.054\n\n")
        out.write("# " + "-" * 76 + "\n# Cells\n# " + "-" * 76 + "\n\n")
        out.write(f"set dont_use          {tcl_list(dont_use, 4)}\n")
        out.write(f"set hold_cells        [list {' '.join(hold)}]\n")
        out.write(f"set tree_buffers      [list {' '.join(tree)}]\n")
        out.write(f"set tree_root         {root}\n")
        out.write(f"set tie_high          [list {tie_high} {TIE_HIGH[1]}]\n")
        out.write(f"set tie_low           [list {tie_low} {TIE_LOW[1]}]\n")
        out.write(f"set tap_cell          {tap}\n")
        out.write(f"set fill_cells        [list {' '.join(fills)}]\n")
        out.write("set scan_twins        [dict create \\\n" +
                  " \\\n".join(f"    {flop:24s} {scan}" for flop, scan in sorted(twins.items())) + "]\n")
        out.write("set flavour_tags      [dict create LVT _ASAP7_75t_L SLVT _ASAP7_75t_SL]\n")
        out.write(f"set slvt_cap          {SLVT_CAP}\n")
        out.write(f"set slvt_limit        {SLVT_LIMIT}\n")
        out.write(f"set tech_stamp        {stamp}\n")

    # rc.tcl
    with open(os.path.join(options.out, "rc.tcl"), "w") as out:
        out.write(header.format(name="rc.tcl", what="ASAP7 wire values for estimated parasitics",
                                platform=platform))
        out.write("# M1 to M7 are the platform's fitted values. M8 and M9 have none there: their\n"
                  "# resistance is the extraction rules' and their capacitance is M7's, scaled\n"
                  "# by the rules' ratio at minimum pitch. M1 keeps the platform's near-zero\n"
                  "# capacitance, which stands for local pin wiring.\n\n")
        for metal in range(1, 10):
            resistance, capacitance = layers[f"M{metal}"]
            out.write(f"set_layer_rc -layer M{metal} -resistance {resistance:.5e} -capacitance {capacitance:.5e}\n")
        out.write("\n")
        for via in sorted(vias):
            out.write(f"set_layer_rc -via {via}   -resistance {vias[via]:.3e}\n")
        out.write("\n")
        out.write(f"set_wire_rc -signal -resistance {wires['signal'][0]:.5e} -capacitance {wires['signal'][1]:.5e}\n")
        out.write(f"set_wire_rc -clock  -layer {CLOCK_LAYER}\n")

    # tech.mk
    with open(os.path.join(options.out, "tech.mk"), "w") as out:
        out.write(header.format(name="tech.mk", what="ASAP7 file lists for make",
                                platform=platform))
        out.write(f"TECH_LEF        := {tech_lef}\n")
        out.write(f"CELL_LEFS       := {make_list(cell_lefs)}\n")
        out.write(f"MACRO_LEFS      := {make_list(macro_lefs)}\n")
        for corner in CORNERS:
            out.write(f"LIBS_{corner}         := {make_list(libs[corner])}\n")
        out.write(f"MACRO_LIBS      := {make_list(macro_libs)}\n")
        out.write(f"SYNTH_DONT_USE  := {' '.join(synthesis_dont_use)}\n")

    with open(os.path.join(options.out, "synth_dont_use.txt"), "w") as out:
        out.write("\n".join(synthesis_dont_use) + "\n")

    print(f"make_tech: {len(cells)} cells, {len(dont_use)} barred in layout, "
          f"{len(synthesis_dont_use)} in synthesis, SLVT cap {SLVT_CAP:.0%}")


if __name__ == "__main__":
    main()
