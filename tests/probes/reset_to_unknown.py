#!/usr/bin/env python3
# ============================================================================
# reset_to_unknown.py : reset of one control register tied to X
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--register", default="u_ingress.ready_q")
parser.add_argument("--reset", default="rst_q1_south")
options = parser.parse_args()

with open(options.netlist) as handle:
    text = handle.read()

cell = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
pin = re.compile(r"\.(\w+)\(([^()]*)\)")
instances = [(match, dict((name, net.strip()) for name, net in pin.findall(match.group(3))))
             for match in cell.finditer(text)]

def named(prefix):
    found = [entry for entry in instances if entry[0].group(2).lstrip("\\").startswith(prefix + "$")]
    if len(found) != 1:
        sys.exit(f"{options.netlist}: {len(found)} registers named {prefix}")
    return found[0]

# Reset tree: the synchronizer's output through buffers and inverters
drivers = {}
for match, pins in instances:
    for name in ("Y", "QN"):
        if name in pins:
            drivers.setdefault(pins[name], []).append((match, pins))
reset_nets = {named(options.reset)[1]["QN"]}
frontier = list(reset_nets)
while frontier:
    net = frontier.pop()
    for match, pins in instances:
        if re.match(r"(BUF|INV)", match.group(1)) and pins.get("A") == net and pins.get("Y") not in reset_nets:
            reset_nets.add(pins["Y"])
            frontier.append(pins["Y"])

# Gate in front of the register's D pin
data_net = named(options.register)[1]["D"]
gate, gate_pins = drivers[data_net][0]
tied = [name for name, net in gate_pins.items() if net in reset_nets and name not in ("Y", "QN")]
if not tied:
    sys.exit(f"{options.netlist}: {gate.group(2)} in front of {options.register} has no reset input")

body = gate.group(3)
for name in tied:
    body = re.sub(rf"\.{name}\([^()]*\)", f".{name}(1'bx)", body)
start, end = gate.span(3)
with open(options.netlist, "w") as handle:
    handle.write(text[:start] + body + text[end:])
print(f"{options.netlist}: {gate.group(1)} {gate.group(2)} pins {' '.join(tied)} tied to 1'bx "
      f"in front of {options.register}")
