#!/usr/bin/env python3
# ============================================================================
# power_split.py : sign-off power of a level by unit and cell kind
# ============================================================================
"""Sums sign-off's per-instance power of one level by unit and by cell kind,
and lists each clock gate with its enable duty on the workload.

Reads a sign-off run's folder: power/instances.tsv, layout/final.v and
activity/activity.tcl. Writes plain text tables to stdout."""

import argparse
import collections
import re
import sys

KINDS = ["clock buffers", "clock gates", "flops", "hold cells", "other logic", "memories"]


def read_activity(path):
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    return activity


def read_power(path):
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            sys.exit(f"power_split: unexpected header in {path}: {header}")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"power_split: unparsed line in {path}: {line.strip()}")
            row = dict(zip(header, fields))
            power[row["instance"]] = (row["cell"], float(row["internal_w"]), float(row["switching_w"]),
                                      float(row["leakage_w"]), float(row["total_w"]))
    return power


def read_netlist(path):
    text = open(path).read()
    cells = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
    for cell, name, body in pattern.findall(text):
        if cell in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = {pin: net.strip().lstrip("\\").strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        cells[name.lstrip("\\").strip()] = (cell, pins)
    return cells


def unit_of(name):
    """The unit of a named register or gate, from its hierarchical name."""
    name = name.split("$")[0]
    match = re.match(r"(g_column\[\d+\]\.u_column|g_pair\[\d+\]|u_\w+(?:\.u_\w+)?)\.", name)
    if match:
        unit = match.group(1)
        if unit.endswith("_gate"):
            unit = unit.rpartition(".")[0] or "(level's own)"
        return unit
    return "(level's own)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="a sign-off run's folder, for example build/signoff/mxu_partition")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--units", type=int, default=24, help="rows of the unit table")
    options = parser.parse_args()

    power = read_power(f"{options.run}/power/instances.tsv")
    cells = read_netlist(f"{options.run}/layout/final.v")
    activity = read_activity(f"{options.run}/activity/activity.tcl")
    missing = [name for name in cells if name not in power]
    if len(missing) > len(cells) // 100:
        sys.exit(f"power_split: {len(missing)} of {len(cells)} netlist cells have no power row")

    driver = {}
    sinks = collections.defaultdict(list)
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin in ("Y", "GCLK", "QN", "Q", "CON", "SN"):
                driver[net] = name
            else:
                sinks[net].append(name)

    def is_sequential(cell):
        return cell.startswith(("SDF", "DFF", "ICG", "fake"))

    # Clock network: every buffer or inverter reached from the clock port or
    # a gate's output through buffers and inverters
    clock_cells = set()
    queue = [options.clock] + [pins["GCLK"] for cell, pins in cells.values() if cell.startswith("ICG")]
    seen = set(queue)
    while queue:
        net = queue.pop()
        for sink in sinks.get(net, []):
            cell, pins = cells[sink]
            if cell.startswith(("BUF", "INV")) and "Y" in pins and pins["Y"] not in seen:
                clock_cells.add(sink)
                seen.add(pins["Y"])
                queue.append(pins["Y"])

    def kind(name, cell):
        if cell.startswith("fake"):
            return "memories"
        if cell.startswith("ICG"):
            return "clock gates"
        if cell.startswith(("SDF", "DFF")):
            return "flops"
        if name in clock_cells:
            return "clock buffers"
        if name.startswith("hold") or cell.startswith("HB"):
            return "hold cells"
        return "other logic"

    # Logic cells take the unit of the first register, gate or memory in
    # their fanout; clock buffers that of the gate or registers they serve
    unit = {}
    for name, (cell, pins) in cells.items():
        if is_sequential(cell):
            unit[name] = unit_of(name)
    for name in cells:
        if name in unit:
            continue
        queue = [name]
        visited = {name}
        found = None
        while queue and found is None and len(visited) < 400:
            current = queue.pop(0)
            for pin, net in cells[current][1].items():
                if driver.get(net) != current:
                    continue
                for sink in sinks.get(net, []):
                    if sink in unit and is_sequential(cells[sink][0]):
                        found = unit[sink]
                        break
                    if sink not in visited:
                        visited.add(sink)
                        queue.append(sink)
                if found:
                    break
        unit[name] = found or "(to blocks and ports)"

    by_kind = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    for name, (cell, internal, switching, leakage, total) in power.items():
        if cell.startswith(("FILLER", "TAP", "DECAP")):
            continue
        entry = by_kind[kind(name, cell)]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage
        entry[4] += total
        by_unit[unit.get(name, "(to blocks and ports)")][kind(name, cell)] += total

    print("Power by cell kind (mW, sign-off's per-instance power at TT)")
    print(f"{'kind':16s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'total':>9s}")
    logic = 0.0
    for name in KINDS:
        count, internal, switching, leakage, total = by_kind[name]
        print(f"{name:16s} {count:7d} {internal * 1e3:9.3f} {switching * 1e3:9.3f} {leakage * 1e3:9.4f} {total * 1e3:9.3f}")
        if name != "memories":
            logic += total
    print(f"{'logic':16s} {'':7s} {'':9s} {'':9s} {'':9s} {logic * 1e3:9.3f}")
    print()

    # Columns are summed into one row each; the rest by unit
    print("Logic power by unit (mW)")
    print(f"{'unit':34s} " + " ".join(f"{name.split()[0][:8]:>8s}" for name in KINDS[:-1]) + f" {'total':>8s}")
    rows = sorted(by_unit.items(), key=lambda item: -sum(v for k, v in item[1].items() if k != "memories"))
    for name, kinds in rows[:options.units]:
        total = sum(v for k, v in kinds.items() if k != "memories")
        print(f"{name:34s} " + " ".join(f"{kinds[k] * 1e3:8.3f}" for k in KINDS[:-1]) + f" {total * 1e3:8.3f}")
    print()

    # Clock gates with their registers and enable duty
    print("Clock gates: registers behind each, their power and the enable's duty")
    gated = collections.defaultdict(lambda: [0, 0.0])
    for name, (cell, pins) in cells.items():
        if not cell.startswith(("SDF", "DFF")):
            continue
        net = pins.get("CLK", "")
        while net in driver and cells[driver[net]][0].startswith(("BUF", "INV")):
            net = cells[driver[net]][1]["A"]
        source = driver.get(net, net)
        gated[source][0] += 1
        gated[source][1] += power.get(name, ("", 0, 0, 0, 0))[4]
    print(f"{'gate':56s} {'flops':>6s} {'mW':>7s} {'duty':>6s}")
    for name, (count, total) in sorted(gated.items(), key=lambda item: -item[1][1]):
        enable = activity.get(name + ".ENA")
        duty = f"{enable[1]:.3f}" if enable else ("free" if name == options.clock else "-")
        print(f"{name:56s} {count:6d} {total * 1e3:7.3f} {duty:>6s}")


if __name__ == "__main__":
    main()
