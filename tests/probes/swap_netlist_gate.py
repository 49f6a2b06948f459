#!/usr/bin/env python3
# ============================================================================
# swap_netlist_gate.py : one AND gate of a netlist made an OR
# ============================================================================

import re
import sys

path = sys.argv[1]
cell = sys.argv[2] if len(sys.argv) > 2 else "AND2x2_ASAP7_75t_L"
twin = cell.replace("AND", "OR", 1)
with open(path) as handle:
    text = handle.read()
found = re.search(rf"^(  ){re.escape(cell)}( (\S+) \()$", text, re.MULTILINE)
if not found:
    sys.exit(f"swap_netlist_gate: no {cell} in {path}")
text = text[:found.start()] + f"{found.group(1)}{twin}{found.group(2)}" + text[found.end():]
with open(path, "w") as handle:
    handle.write(text)
print(f"swap_netlist_gate: {found.group(3)} from {cell} to {twin}")
