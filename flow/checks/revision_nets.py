#!/usr/bin/env python3
# ============================================================================
# revision_nets.py : tie cells and nets of the metal revision field
# ============================================================================

import argparse
import gzip
import re
import sys
from pathlib import Path

BITS = 4
BEAT_BIT = 12
HIGH_CELL = "TIEHIx1_ASAP7_75t_L"
LOW_CELL = "TIELOx1_ASAP7_75t_L"
HIGH_PIN = "H"
LOW_PIN = "L"

# Slot 0 of the result collector holds the beat that enters the egress FIFO.
# Synthesis names its flops after the packed slot array, bit j as slot[j].
BEAT_REGISTER = re.compile(r"u_egress\.u_collector\.slot\[(\d+)\](\$.*)?")
BEAT_REGISTER_PIN = "D"


class ParseError(Exception):
    pass


def high_name(bit):
    return f"u_revision.u_high_{bit}"


def low_name(bit):
    return f"u_revision.u_low_{bit}"


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

LIBERTY_GROUP = re.compile(r'\s*(\w+)\s*\(([^)]*)\)\s*\{')
LIBERTY_ATTRIBUTE = re.compile(r'\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;')
SEQUENTIAL_GROUPS = {"ff", "ff_bank", "latch", "latch_bank", "statetable", "memory"}


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.sequential = False
        self.block = False


def read_liberty(paths, cells):
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            stack = []
            cell = None
            for line in handle:
                if "{" not in line and "}" not in line:
                    if cell is not None and ("direction" in line or "clock_gating" in line):
                        attribute = LIBERTY_ATTRIBUTE.match(line)
                        if attribute:
                            key, value = attribute.groups()
                            if key == "direction" and len(stack) == 3 and stack[2][0] in ("pin", "bus"):
                                cell.pins[stack[2][1]] = value
                            elif key == "clock_gating_integrated_cell" and len(stack) == 2:
                                cell.sequential = True
                    continue
                opened = line.count("{")
                closed = line.count("}")
                group = LIBERTY_GROUP.match(line) if opened else None
                if group:
                    kind, name = group.group(1), group.group(2).strip().strip('"')
                    if kind == "cell" and not stack[1:]:
                        cell = cells.setdefault(name, Cell(name))
                    elif cell is not None and len(stack) == 2 and kind in ("pin", "bus"):
                        cell.pins.setdefault(name, None)
                    elif cell is not None and len(stack) == 2 and kind in SEQUENTIAL_GROUPS:
                        cell.sequential = True
                    stack.append((kind, name))
                    opened -= 1
                depth = len(stack) + opened - closed
                if opened or depth < 0:
                    raise ParseError(f"{path}: braces not followed in: {line.strip()[:60]}")
                del stack[depth:]
                if len(stack) < 2:
                    cell = None
    return cells


# Port directions of the modules that the top instantiates, such as the
# partition, from their own netlists
PORT_DECLARATION = re.compile(r"^\s*(input|output|inout)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?([^;]*);", re.M)
MODULE = re.compile(r"^\s*module\s+(\\\S+|\w+)", re.M)


def read_block_ports(paths, cells):
    for path in paths:
        text = Path(path).read_text()
        starts = list(MODULE.finditer(text))
        if not starts:
            raise ParseError(f"{path}: no module")
        for number, start in enumerate(starts):
            end = starts[number + 1].start() if number + 1 < len(starts) else len(text)
            cell = cells.setdefault(start.group(1).lstrip("\\"), Cell(start.group(1)))
            cell.block = True
            for declaration in PORT_DECLARATION.finditer(text, start.end(), end):
                for name in declaration.group(5).split(","):
                    cell.pins[name.strip().lstrip("\\")] = declaration.group(1)
    return cells


# ----------------------------------------------------------------------------
# Verilog netlist
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<constant>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<symbol>[()\[\]{}.,;:#=])
""", re.S | re.X)


class Reference:
    """One net or constant in a connection, with its place in the text."""

    def __init__(self, bits, start, end):
        self.bits = bits
        self.start = start
        self.end = end


class Instance:
    def __init__(self, kind, name, start):
        self.kind = kind
        self.name = name
        self.pins = {}
        self.start = start
        self.end = None


class Netlist:
    def __init__(self, path, text):
        self.path = path
        self.text = text
        self.module = None
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []

    def line_of(self, position):
        return self.text.count("\n", 0, position) + 1


def tokenize(path, text):
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        kind = match.lastgroup
        if kind not in ("space", "comment", "attribute"):
            tokens.append((kind, match.group(), match.start(), match.end()))
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise ParseError(f"{path}:{line}: cannot read {text[position:position + 30]!r}")
    return tokens


def constant_width(text):
    size = text.split("'")[0].strip()
    return int(size) if size else 32


class Parser:
    def __init__(self, netlist, top):
        self.netlist = netlist
        self.top = top
        self.tokens = tokenize(netlist.path, netlist.text)
        self.index = 0

    def surprise(self, what):
        if self.index < len(self.tokens):
            token = self.tokens[self.index]
            where = f"{self.netlist.line_of(token[2])}: {what} at {token[1]!r}"
        else:
            where = f"end: {what}"
        raise ParseError(f"{self.netlist.path}:{where}")

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else (None, None, 0, 0)

    def take(self, text=None, kinds=None):
        token = self.peek()
        if token[0] is None or (text is not None and token[1] != text) \
                or (kinds is not None and token[0] not in kinds):
            self.surprise(f"expected {text or '/'.join(kinds)}")
        self.index += 1
        return token

    def identifier(self):
        token = self.take(kinds=("name", "escaped"))
        return token[1][1:] if token[0] == "escaped" else token[1]

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        left = int(self.take(kinds=("number",))[1])
        self.take(":")
        right = int(self.take(kinds=("number",))[1])
        self.take("]")
        return left, right

    def parse(self):
        while self.index < len(self.tokens):
            self.take("module")
            name = self.identifier()
            if name == self.top:
                self.module_body(name)
                return self.netlist
            while self.peek()[1] not in ("endmodule", None):
                self.index += 1
            self.take("endmodule")
        raise ParseError(f"{self.netlist.path}: no module {self.top}")

    def module_body(self, name):
        self.netlist.module = name
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                self.identifier()
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            token = self.peek()
            if token[1] == "endmodule":
                self.take("endmodule")
                return
            if token[1] in ("input", "output", "inout", "wire"):
                self.declaration()
            elif token[1] == "assign":
                self.assign()
            elif token[0] in ("name", "escaped"):
                self.instance()
            else:
                self.surprise("unexpected statement")

    def declaration(self):
        kind = self.take()[1]
        bounds = self.range()
        while True:
            name = self.identifier()
            if bounds:
                self.netlist.ranges[name] = bounds
            if kind != "wire":
                self.netlist.ports[name] = kind
            if self.peek()[1] == ";":
                break
            self.take(",")
        self.take(";")

    def assign(self):
        start = self.take("assign")[2]
        left = [bit for reference in self.expression() for bit in reference.bits]
        self.take("=")
        right = [bit for reference in self.expression() for bit in reference.bits]
        self.take(";")
        if len(left) != len(right):
            self.surprise("assign of unequal widths")
        self.netlist.assigns.append((left, right, start))

    def instance(self):
        kind = self.identifier()
        if self.peek()[1] == "#":
            self.surprise("parameters on an instance")
        name = self.identifier()
        instance = Instance(kind, name, self.tokens[self.index - 2][2])
        if name in self.netlist.instances:
            self.surprise(f"second instance {name}")
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            references = self.expression() if self.peek()[1] != ")" else []
            self.take(")")
            if pin in instance.pins:
                self.surprise(f"pin {pin} connected twice")
            instance.pins[pin] = references
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        instance.end = self.take(";")[3]
        self.netlist.instances[name] = instance

    # A list of references, most significant first
    def expression(self):
        token = self.peek()
        if token[1] == "{":
            self.take("{")
            references = self.expression()
            while self.peek()[1] == ",":
                self.take(",")
                references += self.expression()
            self.take("}")
            return references
        if token[0] == "constant":
            self.take()
            return [Reference([None] * constant_width(token[1]), token[2], token[3])]
        start = token[2]
        name = self.identifier()
        if self.peek()[1] == "[":
            self.take("[")
            left = int(self.take(kinds=("number",))[1])
            right = left
            if self.peek()[1] == ":":
                self.take(":")
                right = int(self.take(kinds=("number",))[1])
            self.take("]")
        elif name in self.netlist.ranges:
            left, right = self.netlist.ranges[name]
        else:
            return [Reference([name], start, self.tokens[self.index - 1][3])]
        step = -1 if left >= right else 1
        bits = [f"{name}[{j}]" for j in range(left, right + step, step)]
        return [Reference(bits, start, self.tokens[self.index - 1][3])]


def read_netlist(path, top):
    text = Path(path).read_text()
    return Parser(Netlist(path, text), top).parse()


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------

class Net:
    def __init__(self):
        self.drivers = []
        self.loads = []


class Design:
    """Drivers and loads of every net, as (instance, pin) pairs. Ports appear
    as the instance name 'port'."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.nets = {}
        for port, direction in netlist.ports.items():
            if port in netlist.ranges:
                left, right = netlist.ranges[port]
                step = -1 if left >= right else 1
                bits = [f"{port}[{j}]" for j in range(left, right + step, step)]
            else:
                bits = [port]
            for bit in bits:
                if direction == "input":
                    self.net(bit).drivers.append(("port", bit))
                elif direction == "output":
                    self.net(bit).loads.append(("port", bit))
                else:
                    raise ParseError(f"{netlist.path}: inout port {port}")
        for instance in netlist.instances.values():
            cell = cells.get(instance.kind)
            if cell is None:
                raise ParseError(f"{netlist.path}:{netlist.line_of(instance.start)}: "
                                 f"unknown cell {instance.kind} of {instance.name}")
            for pin, references in instance.pins.items():
                direction = cell.pins.get(pin, "missing")
                if direction not in ("input", "output"):
                    what = "no pin" if direction == "missing" else f"{direction or 'no direction'} on pin"
                    raise ParseError(f"{netlist.path}:{netlist.line_of(instance.start)}: "
                                     f"{instance.kind} of {instance.name} has {what} {pin}")
                for reference in references:
                    for bit in reference.bits:
                        if bit is None:
                            continue
                        net = self.net(bit)
                        if direction == "output":
                            net.drivers.append((instance.name, pin))
                        else:
                            net.loads.append((instance.name, pin))
        for left, right, position in netlist.assigns:
            for target, source in zip(left, right):
                if target is None:
                    raise ParseError(f"{netlist.path}:{netlist.line_of(position)}: assign to a constant")
                self.net(target).drivers.append(("assign", f"line {netlist.line_of(position)}"))
                if source is not None:
                    self.net(source).loads.append(("assign", target))

    def net(self, name):
        return self.nets.setdefault(name, Net())

    def pin_net(self, instance, pin):
        references = instance.pins.get(pin, [])
        bits = [bit for reference in references for bit in reference.bits]
        if len(bits) != 1:
            return None
        return bits[0]

    def kind(self, instance_name):
        if instance_name in ("port", "assign"):
            return instance_name
        cell = self.cells[self.netlist.instances[instance_name].kind]
        if cell.block:
            return "block"
        return "sequential" if cell.sequential else "combinational"

    def output_nets(self, instance_name):
        instance = self.netlist.instances[instance_name]
        cell = self.cells[instance.kind]
        for pin, references in instance.pins.items():
            if cell.pins.get(pin) == "output":
                for reference in references:
                    for bit in reference.bits:
                        if bit is not None:
                            yield bit

    def fan_out(self, net_name):
        """Combinational cells of the cone of a net and the pins where it ends:
        register, macro and block inputs and output ports."""
        cone = set()
        ends = set()
        seen = {net_name}
        pending = [net_name]
        while pending:
            for load, pin in self.net(pending.pop()).loads:
                kind = self.kind(load)
                if kind == "assign":
                    following = [pin]
                elif kind == "combinational":
                    if load in cone:
                        continue
                    cone.add(load)
                    following = list(self.output_nets(load))
                else:
                    ends.add((load, pin))
                    continue
                for net in following:
                    if net not in seen:
                        seen.add(net)
                        pending.append(net)
        return cone, ends


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def pin_label(design, owner, pin):
    if owner == "port":
        return f"port {pin}"
    if owner == "assign":
        return f"assign to {pin}"
    return f"{owner}/{pin}"


def check_bit(design, bit, revision, faults):
    """One row of the table for revision bit 'bit'; faults are appended."""
    instances = design.netlist.instances
    row = {"bit": bit, "value": "-", "loads": [], "registers": [], "cone": 0,
           "high": "-", "low": "-"}
    tie = {}
    for name, cell, pin, side in ((high_name(bit), HIGH_CELL, HIGH_PIN, "high"),
                                  (low_name(bit), LOW_CELL, LOW_PIN, "low")):
        instance = instances.get(name)
        if instance is None:
            faults.append(f"bit {bit}: no cell {name}")
            continue
        if instance.kind != cell:
            faults.append(f"bit {bit}: {name} is {instance.kind}, not {cell}")
            continue
        net = design.pin_net(instance, pin)
        if net is None:
            faults.append(f"bit {bit}: {name} has no net on pin {pin}")
            continue
        tie[side] = (name, net)
        row[side] = net
    if len(tie) != 2:
        return row

    (high, high_net), (low, low_net) = tie["high"], tie["low"]
    if high_net == low_net:
        faults.append(f"bit {bit}: {high} and {low} drive one net, {high_net}")
        return row

    for name, net in (tie["high"], tie["low"]):
        drivers = design.net(net).drivers
        others = [pin_label(design, owner, pin) for owner, pin in drivers if owner != name]
        if others:
            faults.append(f"bit {bit}: net {net} of {name} is also driven by {', '.join(others)}")

    loaded = [(name, net) for name, net in (tie["high"], tie["low"]) if design.net(net).loads]
    if len(loaded) != 1:
        state = "both have" if loaded else "neither has"
        faults.append(f"bit {bit}: nets {high_net} and {low_net}, {state} loads")
        return row
    name, net = loaded[0]
    row["value"] = "1" if name == high else "0"
    if int(row["value"]) != revision >> bit & 1:
        faults.append(f"bit {bit}: {name} drives the loaded net, so the bit reads {row['value']}, "
                      f"not {revision >> bit & 1} of revision {revision}")

    loads = design.net(net).loads
    row["loads"] = [pin_label(design, owner, pin) for owner, pin in loads]
    for owner, pin in loads:
        if design.kind(owner) != "combinational":
            faults.append(f"bit {bit}: load {pin_label(design, owner, pin)} is not combinational logic")

    cone, ends = design.fan_out(net)
    row["cone"] = len(cone)
    row["registers"] = sorted(pin_label(design, owner, pin) for owner, pin in ends)
    expected = BEAT_BIT + bit
    wanted = [(owner, pin) for owner, pin in ends
              if owner not in ("port", "assign") and pin == BEAT_REGISTER_PIN
              and design.kind(owner) == "sequential"
              and (match := BEAT_REGISTER.fullmatch(owner)) and int(match.group(1)) == expected]
    strays = sorted(pin_label(design, owner, pin) for owner, pin in ends if (owner, pin) not in wanted)
    if len(wanted) != 1:
        faults.append(f"bit {bit}: cone of {net} reaches {len(wanted)} data pins of beat bit {expected} of the collector")
    for stray in strays:
        faults.append(f"bit {bit}: cone of {net} reaches {stray}, outside beat bit {expected}")
    return row


def report(design, rows, faults, path, revision):
    lines = [f"revision-nets: {design.netlist.module} in {path}, revision {revision}",
             "",
             f"{'bit':<4}{'beat':<6}{'high net':<24}{'low net':<24}{'value':<7}{'cone':<6}loads; first registers"]
    for row in rows:
        loads = ", ".join(row["loads"]) or "none"
        registers = ", ".join(row["registers"]) or "none"
        lines.append(f"{row['bit']:<4}{BEAT_BIT + row['bit']:<6}{row['high']:<24}{row['low']:<24}"
                     f"{row['value']:<7}{row['cone']:<6}{loads}; {registers}")
    lines.append("")
    lines += [f"FAIL {fault}" for fault in faults]
    lines.append(f"revision-nets: {'FAIL' if faults else 'PASS'}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Tie cells and nets of the revision field")
    parser.add_argument("--netlist", required=True, help="tile netlist")
    parser.add_argument("--top", default="kampar_mxu")
    parser.add_argument("--blocks", nargs="*", default=[], help="netlists of instantiated blocks")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--revision", type=int, default=0, help="revision that the netlist must carry")
    parser.add_argument("--report")
    args = parser.parse_args()

    text = None
    try:
        for path in [args.netlist] + args.blocks:
            if not Path(path).is_file():
                raise ParseError(f"no netlist {path}")
        cells = read_liberty(args.liberty, {})
        read_block_ports(args.blocks, cells)
        design = Design(read_netlist(args.netlist, args.top), cells)
        faults = []
        rows = [check_bit(design, bit, args.revision, faults) for bit in range(BITS)]
        text = report(design, rows, faults, args.netlist, args.revision)
        failed = bool(faults)
    except (ParseError, OSError) as error:
        text = f"FAIL {error}\nrevision-nets: FAIL\n"
        failed = True

    sys.stdout.write(text)
    if args.report:
        Path(args.report).write_text(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
