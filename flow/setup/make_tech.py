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

# ----------------------------------------------------------------------------
# Wire values
# ----------------------------------------------------------------------------

# The platform's fitted setRC.tcl put the estimate of the routed partition
# 13.7 % over sign-off's extracted capacitance on the estimated nets over
# 20 um, 15.8 ps under it in slack over the 500 worst endpoints, and its clocks
# 17 ps late. By least squares on routed length per layer, M4 extracts
# 0.145 fF/um against the platform's 0.189, and wire resistance matches the
# extraction rules to 0.3 % once the vias are counted apart, so every value
# here is derived from the rules.

# Extracted over rule capacitance per layer, on the signal nets over 20 um of
# the routed partition. The rule value is a wire between the layers below and
# above with a neighbour at minimum spacing on each side, which few routed
# wires have. M7 carries no partition wiring and was measured on the routed
# top. Layers without a measurement take the mean.
CAPACITANCE_FACTOR = {"M2": 0.76, "M3": 0.72, "M4": 0.64, "M5": 0.65, "M6": 0.73, "M7": 0.93}

# Routed share of signal wire per layer, and cuts per um of that wire, on the
# signal nets over 20 um of each routed level (flow/checks/rc_split.tcl). The
# partition routes on M2-M6 and the top on M2-M7, so each level has its own
# signal value. One value for both had put the top's M7 into the partition's
# estimate. The placement estimate has no layers, so its resistance takes the
# via resistance per um as well.
SIGNAL_SHARE = {
    "mxu_partition": {"M2": 0.070, "M3": 0.099, "M4": 0.232, "M5": 0.165, "M6": 0.433},
    "kampar_mxu":    {"M2": 0.169, "M3": 0.182, "M4": 0.207, "M5": 0.183, "M6": 0.156, "M7": 0.101},
}
SIGNAL_CUTS_PER_UM = {
    "mxu_partition": {"V1": 0.161, "V2": 0.234, "V3": 0.110, "V4": 0.082, "V5": 0.055},
    "kampar_mxu":    {"V1": 0.070, "V2": 0.101, "V3": 0.084, "V4": 0.063, "V5": 0.042, "V6": 0.024},
}

# The derivative's levels take the values of the base's level of the same
# kind until their own routed runs are measured.
MEASURED_ON = {"mxu_partition_r256": "mxu_partition", "kampar_mxu_r256": "kampar_mxu"}

# The placement estimate runs from the centre of each pin. The full adder's
# inputs are M2 bars across the cell that the router joins anywhere, so nets
# of the partition's adder tree are priced about 20 % over extraction. No value
# per um corrects that without pricing the other nets low.

# The router prices clock trunks on the clock layers by their own values and
# ignores set_wire_rc -clock, which M5 serves for other timers. Clock wires
# extract about 15 % below signal wires, so clock estimates stay about 10 %
# high.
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


def platform_via_rc(path):
    """Cut resistance per via layer of the platform's setRC.tcl."""
    vias = {}
    for line in read_text(path).splitlines():
        words = line.split()
        if words[:1] == ["set_layer_rc"] and "-via" in words:
            vias[words[words.index("-via") + 1]] = float(words[words.index("-resistance") + 1])
    return vias


def routing_layers(path):
    """Routing layer -> (width, spacing) in um, from the technology LEF."""
    layers = {}
    for name, body in re.findall(r"^LAYER (\S+)\n(.*?)^END \1", read_text(path), re.M | re.S):
        if not re.fullmatch(r"M\d+", name) or "TYPE ROUTING" not in body:
            continue
        width = float(re.search(r"^\s*WIDTH ([\d.]+) ;", body, re.M).group(1))
        pitch = [float(v) for v in re.search(r"^\s*PITCH ([\d. ]+);", body, re.M).group(1).split()]
        across = pitch[-1] if "HORIZONTAL" in body else pitch[0]
        layers[name] = (width, across - width)
    return layers


def extraction_rules(path):
    """Resistance per metal and capacitance tables by (metal, below, above)."""
    lines = read_text(path).splitlines()
    resistance, tables = {}, {}
    for index, line in enumerate(lines):
        header = re.fullmatch(r"Metal (\d+) (RESOVER 0|OVER (\d+) UNDER (\d+)|OVER (\d+)|UNDER (\d+))",
                              line.strip())
        if not header or not lines[index + 1].startswith("DIST"):
            continue
        rows = []
        for row in lines[index + 2:]:
            if row.startswith("END"):
                break
            rows.append([float(v) for v in row.split()])
        metal = int(header.group(1))
        if header.group(2) == "RESOVER 0":
            resistance[metal] = rows[0][3]
        else:
            below = header.group(3) or header.group(5)
            above = header.group(4) or header.group(6)
            tables[(metal, int(below or 0), int(above or 0))] = sorted(rows)
    return resistance, tables


def neighbour_capacitance(rows, spacing):
    """Two neighbours at this spacing plus the ground term, in fF/um."""
    for low, high in zip(rows, rows[1:]):
        if low[0] <= spacing <= high[0]:
            share = (spacing - low[0]) / (high[0] - low[0])
            coupling = low[1] + share * (high[1] - low[1])
            ground = low[2] + share * (high[2] - low[2])
            return (2 * coupling + ground) * 1000.0
    return (2 * rows[0][1] + rows[0][2]) * 1000.0


def layer_values(tech_lef, rules_path):
    """Layer -> (resistance, capacitance) per um in kOhm and fF."""
    layers = routing_layers(tech_lef)
    resistance, tables = extraction_rules(rules_path)
    mean_factor = sum(CAPACITANCE_FACTOR.values()) / len(CAPACITANCE_FACTOR)
    values = {}
    for name, (_, spacing) in layers.items():
        metal = int(name[1:])
        above = metal + 1 if f"M{metal + 1}" in layers else 0
        rows = tables.get((metal, metal - 1, above))
        if metal not in resistance or not rows:
            sys.exit(f"make_tech: no extraction rule for {name} between its neighbours")
        rule = neighbour_capacitance(rows, spacing)
        values[name] = (resistance[metal], rule * CAPACITANCE_FACTOR.get(name, mean_factor))
    return values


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
    layers = layer_values(tech_lef, os.path.join(platform, "rcx_patterns.rules"))
    vias = platform_via_rc(os.path.join(platform, "setRC.tcl"))
    signal_wires = {}
    for level, shares in SIGNAL_SHARE.items():
        cuts = SIGNAL_CUTS_PER_UM[level]
        missing = [name for name in shares if name not in layers] + [name for name in cuts if name not in vias]
        if missing:
            sys.exit(f"make_tech: no wire values for {' '.join(missing)}")
        total_share = sum(shares.values())
        resistance = sum(share * layers[name][0] for name, share in shares.items()) / total_share
        resistance += sum(count * vias[name] for name, count in cuts.items())
        capacitance = sum(share * layers[name][1] for name, share in shares.items()) / total_share
        signal_wires[level] = (resistance, capacitance)
    for level, measured in MEASURED_ON.items():
        signal_wires[level] = signal_wires[measured]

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
        out.write("# Resistance is the extraction rules'. Capacitance is the rules' value for a\n"
                  "# wire between its neighbour layers with a neighbour at minimum spacing on each\n"
                  "# side, times a factor measured on the routed design. Vias are the platform's.\n\n")
        for name in sorted(layers, key=lambda layer: int(layer[1:])):
            resistance, capacitance = layers[name]
            out.write(f"set_layer_rc -layer {name:3s} -resistance {resistance:.5e} -capacitance {capacitance:.5e}\n")
        out.write("\n")
        for via in sorted(vias):
            out.write(f"set_layer_rc -via {via}   -resistance {vias[via]:.3e}\n")
        out.write("\n")
        out.write("# Signal wire of each level: mean of its layers by routed share, with its\n"
                  "# vias per um.\n")
        out.write("switch -- $::env(LEVEL) {\n")
        width = max(len(level) for level in signal_wires)
        for level, (resistance, capacitance) in signal_wires.items():
            out.write(f"    {level:{width}s} {{ set_wire_rc -signal -resistance {resistance:.5e} -capacitance {capacitance:.5e} }}\n")
        out.write(f"    {'default':{width}s} {{ error \"rc.tcl: no signal wire for level $::env(LEVEL)\" }}\n")
        out.write("}\n")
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
