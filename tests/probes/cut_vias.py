#!/usr/bin/env python3
# ============================================================================
# cut_vias.py : one via kind taken out of a DEF net's wiring
# ============================================================================

import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("net")
parser.add_argument("--via", default="VIA23")
options = parser.parse_args()

with open(options.def_file, newline="") as handle:
    lines = handle.read().splitlines(keepends=True)

first = next((i for i, line in enumerate(lines) if line.split()[:2] == ["-", options.net]), None)
if first is None:
    sys.exit(f"{options.def_file}: no net {options.net}")
last = next(i for i in range(first, len(lines)) if lines[i].rstrip().endswith(";"))
entry = lines[first:last + 1]
kept = [line for line in entry if not (line.lstrip().startswith("NEW ") and f" {options.via}" in line)]
if len(kept) == len(entry):
    sys.exit(f"{options.def_file}: net {options.net} has no {options.via}")

# The entry keeps its closing semicolon when its last line goes.
if not kept[-1].rstrip().endswith(";"):
    kept[-1] = kept[-1].rstrip("\r\n").rstrip() + " ;\n"
lines[first:last + 1] = kept

with open(options.def_file, "w", newline="") as handle:
    handle.writelines(lines)
print(f"{options.def_file}: {len(entry) - len(kept)} {options.via} of net {options.net} taken out")
