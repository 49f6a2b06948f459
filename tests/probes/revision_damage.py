#!/usr/bin/env python3
# ============================================================================
# revision_damage.py : one fault in the revision field of a tile netlist
# ============================================================================

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "flow" / "checks"))
import revision_nets as nets  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("fault", choices=["shared_tie", "second_load", "shared_net", "missing_cell"])
parser.add_argument("netlist")
parser.add_argument("--top", default="kampar_mxu")
options = parser.parse_args()

netlist = nets.read_netlist(options.netlist, options.top)
instances = netlist.instances
text = netlist.text


def reference(instance, pin):
    return instance.pins[pin][0]


def spelled(ref):
    return text[ref.start:ref.end]


def users(net, skip):
    """Single-bit references to net outside the instance skip."""
    return [(instance, pin, ref) for instance in instances.values() if instance is not skip
            for pin, refs in instance.pins.items() for ref in refs if ref.bits == [net]]


def other_tie(kinds):
    for instance in instances.values():
        if instance.kind.startswith(kinds) and not instance.name.startswith("u_revision."):
            return instance
    sys.exit(f"{options.netlist}: no tie cell outside the revision field")


# Edits as (start, end, new text), applied from the end of the file
edits = []
if options.fault == "shared_tie":
    # Bit 0's loads go to a tie-low cell elsewhere, as repair may merge them
    low = instances[nets.low_name(0)]
    net = reference(low, nets.LOW_PIN).bits[0]
    shared = other_tie("TIELO")
    target = spelled(reference(shared, nets.LOW_PIN))
    for instance, pin, ref in users(net, low):
        edits.append((ref.start, ref.end, target + " "))
        print(f"{instance.name}/{pin} moved from {net} to {target} of {shared.name}")
elif options.fault == "second_load":
    # A constant input of other logic joins bit 2's net
    low = instances[nets.low_name(2)]
    target = spelled(reference(low, nets.LOW_PIN))
    for tie in (entry for entry in instances.values()
                if entry.kind.startswith(("TIEHI", "TIELO")) and not entry.name.startswith("u_revision.")):
        pin_name = nets.LOW_PIN if tie.kind.startswith("TIELO") else nets.HIGH_PIN
        found = users(reference(tie, pin_name).bits[0], tie)
        if found:
            instance, pin, ref = found[0]
            edits.append((ref.start, ref.end, target + " "))
            print(f"{instance.name}/{pin} moved from {spelled(ref)} of {tie.name} to {target}")
            break
    else:
        sys.exit(f"{options.netlist}: no load of a tie cell outside the revision field")
elif options.fault == "shared_net":
    # Both cells of pair 1 on the loaded net
    high = instances[nets.high_name(1)]
    low = instances[nets.low_name(1)]
    ref = reference(high, nets.HIGH_PIN)
    target = spelled(reference(low, nets.LOW_PIN))
    edits.append((ref.start, ref.end, target + " "))
    print(f"{high.name}/{nets.HIGH_PIN} moved from {spelled(ref)} to {target}")
else:
    low = instances[nets.low_name(3)]
    end = low.end + 1 if text[low.end:low.end + 1] == "\n" else low.end
    edits.append((low.start, end, ""))
    print(f"{low.name} removed")

for start, end, new in sorted(edits, reverse=True):
    text = text[:start] + new + text[end:]
Path(options.netlist).write_text(text)
