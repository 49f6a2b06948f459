#!/usr/bin/env python3
# ============================================================================
# cut_scan_in.py : one scan input left open in a netlist
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--index", type=int, default=500)
options = parser.parse_args()

with open(options.netlist) as handle:
    text = handle.read()

# The flop whose SI is the index-th in the file, counted from 0
connections = list(re.finditer(r"\.SI\(([^()]*)\)", text))
if len(connections) <= options.index:
    sys.exit(f"{options.netlist}: only {len(connections)} scan inputs")
cut = connections[options.index]
owner = re.findall(r"^\s*\w+\s+(\\\S+|\w+)\s*\(", text[:cut.start()], re.M)[-1]

with open(options.netlist, "w") as handle:
    handle.write(text[:cut.start()] + ".SI()" + text[cut.end():])
print(f"{options.netlist}: SI of {owner} cut from {cut.group(1)}")
