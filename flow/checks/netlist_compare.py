#!/usr/bin/env python3
# ============================================================================
# netlist_compare.py : two gate-level netlists, instance by instance
# ============================================================================

"""Compare two gate-level Verilog netlists of one module by name.

Ports, cell counts by type, instances and their pin connections, and
continuous assignments are compared. Every difference is listed with the
instance, cell, pin and net that it concerns, and the check fails on any.
"""

import argparse
import collections
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
COMMENT = re.compile(r"/\*.*?\*/|//[^\n]*", re.S)
DIRECTIONS = ("input", "output", "inout")

# Lines of one kind printed before the rest is left to the report
SHOWN = 20


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = {}
        self.assigns = collections.Counter()


def statements(text):
    """Token lists of each statement, split at semicolons outside brackets."""
    current = []
    for token in TOKEN.findall(COMMENT.sub(" ", text)):
        if token in ("endmodule",):
            if current:
                yield current
            yield [token]
            current = []
            continue
        current.append(token)
        if token == ";":
            yield current
            current = []
    if current:
        yield current


def connections(tokens):
    """Pin to net text of an instance's port list, from its opening bracket."""
    pins = {}
    depth = 0
    pin = None
    net = []
    for token in tokens:
        if token == "(":
            depth += 1
            if depth == 1:
                continue
            if depth == 2:
                net = []
                continue
        elif token == ")":
            depth -= 1
            if depth == 1 and pin is not None:
                pins[pin] = "".join(plain(part) for part in net).replace(",", ", ")
                pin = None
                continue
            if depth == 0:
                break
        if depth == 1 and token.startswith("."):
            continue
        if depth == 1 and pin is None and token not in (",", "."):
            pin = token
        elif depth >= 2:
            net.append(token)
    return pins


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    modules = {}
    module = None
    for tokens in statements(text):
        head = tokens[0]
        if head == "module":
            module = Module(plain(tokens[1]))
            modules[module.name] = module
        elif head == "endmodule" or module is None:
            module = None
        elif head in DIRECTIONS:
            width = ""
            names = []
            index = 1
            if tokens[1] == "[":
                close = tokens.index("]")
                width = "".join(tokens[1:close + 1])
                index = close + 1
            names = [plain(token) for token in tokens[index:] if token not in (",", ";")]
            for name in names:
                module.ports[name] = f"{head} {width}".strip()
        elif head in ("wire", "reg", "supply0", "supply1", "tri"):
            continue
        elif head == "assign":
            module.assigns["".join(plain(token) for token in tokens[1:-1]).replace(",", ", ")] += 1
        else:
            index = 1
            if tokens[1] == "#":
                depth = 0
                for index in range(2, len(tokens)):
                    depth += {"(": 1, ")": -1}.get(tokens[index], 0)
                    if depth == 0:
                        break
                index += 1
            name = plain(tokens[index])
            module.instances[name] = (head, connections(tokens[index + 1:]))
    return modules


class Report:
    def __init__(self):
        self.lines = []
        self.printed = []
        self.counts = collections.Counter()

    def line(self, text):
        self.lines.append(text)
        self.printed.append(text)

    def item(self, kind, text):
        self.lines.append(f"{kind}: {text}")
        self.counts[kind] += 1
        if self.counts[kind] <= SHOWN:
            self.printed.append(f"{kind}: {text}")


def compare_module(base, other, report):
    report.line(f"module {base.name}: {len(base.instances)} instances against {len(other.instances)}, "
                f"{len(base.ports)} ports against {len(other.ports)}")

    for name in sorted(set(base.ports) | set(other.ports)):
        left = base.ports.get(name, "absent")
        right = other.ports.get(name, "absent")
        if left != right:
            report.item("port", f"{name}: {left} against {right}")

    base_cells = collections.Counter(cell for cell, _ in base.instances.values())
    other_cells = collections.Counter(cell for cell, _ in other.instances.values())
    for cell in sorted(set(base_cells) | set(other_cells)):
        if base_cells[cell] != other_cells[cell]:
            report.item("cells", f"{cell}: {base_cells[cell]} against {other_cells[cell]}")

    for name, (cell, _) in base.instances.items():
        if name not in other.instances:
            report.item("instance", f"{name} ({cell}) only in reference")
    for name, (cell, _) in other.instances.items():
        if name not in base.instances:
            report.item("instance", f"{name} ({cell}) only in candidate")
    for name, (cell, pins) in base.instances.items():
        if name not in other.instances:
            continue
        other_cell, other_pins = other.instances[name]
        if cell != other_cell:
            report.item("instance", f"{name}: cell {cell} against {other_cell}")
        for pin in sorted(set(pins) | set(other_pins)):
            left = pins.get(pin, "unconnected")
            right = other_pins.get(pin, "unconnected")
            if left != right:
                report.item("pin", f"{name} ({cell}) pin {pin}: {left} against {right}")

    for assign in sorted((base.assigns - other.assigns).elements()):
        report.item("assign", f"only in reference: {assign}")
    for assign in sorted((other.assigns - base.assigns).elements()):
        report.item("assign", f"only in candidate: {assign}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlists", nargs=2, metavar=("REFERENCE", "CANDIDATE"), required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    report = Report()
    report.line(f"reference: {args.netlists[0]}")
    report.line(f"candidate: {args.netlists[1]}")
    report.line(f"compared: module {args.top} by instance name, cell, pin and net, its ports and assignments")
    try:
        base = read_netlist(args.netlists[0])
        other = read_netlist(args.netlists[1])
        for side, modules in (("reference", base), ("candidate", other)):
            if args.top not in modules:
                raise ValueError(f"no module {args.top} in the {side} netlist")
        for name in sorted(set(base) ^ set(other)):
            report.item("module", f"{name} only in {'reference' if name in base else 'candidate'}")
        for name in sorted(set(base) & set(other)):
            compare_module(base[name], other[name], report)
    except (OSError, ValueError, IndexError) as error:
        report.item("error", str(error))
    for kind, count in sorted(report.counts.items()):
        report.line(f"differences: {count} {kind} lines")
    same = not report.counts
    report.line(f"netlist-compare: {'PASS' if same else 'FAIL'}")
    with open(args.report, "w") as handle:
        handle.write("\n".join(report.lines) + "\n")
    print("\n".join(report.printed[:-1]))
    hidden = len(report.lines) - len(report.printed)
    if hidden:
        print(f"... {hidden} more lines in {args.report}")
    print(report.printed[-1])
    return 0 if same else 1


if __name__ == "__main__":
    sys.exit(main())
