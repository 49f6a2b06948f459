#!/usr/bin/env python3
# ============================================================================
# drop_def_net.py : one net's entry taken out of a DEF's NETS
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("net")
options = parser.parse_args()

with open(options.def_file, newline="") as handle:
    lines = handle.read().splitlines(keepends=True)

# The stated count drops with the entry, so that only the missing net shows.
begin = next(i for i, line in enumerate(lines) if re.match(r"NETS \d+ ;", line))
first = next((i for i in range(begin, len(lines)) if lines[i].split()[:2] == ["-", options.net]), None)
if first is None:
    sys.exit(f"{options.def_file}: no net {options.net}")
last = next(i for i in range(first, len(lines)) if lines[i].rstrip().endswith(";"))
count = int(lines[begin].split()[1])
lines[begin] = f"NETS {count - 1} ;\n"
del lines[first:last + 1]

with open(options.def_file, "w", newline="") as handle:
    handle.writelines(lines)
print(f"{options.def_file}: net {options.net} taken out, {last + 1 - first} lines")
