#!/usr/bin/env python3
# ============================================================================
# def_splice.py : routed ECO nets put into the ECO's own DEF
# ============================================================================

import argparse
import os
import re
import sys

WIRING = ("+ ROUTED", "+ FIXED", "+ COVER", "+ NOSHIELD")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
VIA_AFTER_POINT = re.compile(r"\)\s+([^\s()]+)")
NOT_VIAS = {"RECT", "MASK", "NEW", ";"}


def fail(message):
    sys.exit(f"def_splice: {message}")


class Entry:
    def __init__(self, name, lines):
        self.name = name
        self.lines = lines
        self.header = []
        self.wiring = []
        for line in lines:
            text = line.strip()
            if self.wiring or text.startswith(WIRING):
                if not (text.startswith(WIRING) or text.startswith("NEW ")):
                    fail(f"net {name}: unparsed line after its wiring: {text}")
                self.wiring.append(line)
            elif any(f" {word} " in f" {text} " for word in WIRING):
                fail(f"net {name}: wiring inside a header line: {text}")
            else:
                self.header.append(line)

    def connections(self):
        return sorted(CONNECTION.findall(" ".join(self.header)))

    def attributes(self):
        words = CONNECTION.sub(" ", " ".join(self.header)).replace(";", " ").split()[2:]
        kept = []
        while words:
            if words[:2] == ["+", "NONDEFAULTRULE"]:
                words = words[3:]
                continue
            kept.append(words.pop(0))
        return kept

    def vias(self):
        found = set()
        for line in self.wiring:
            found.update(name for name in VIA_AFTER_POINT.findall(line) if name not in NOT_VIAS)
        return found


class Section:
    """Entries of one DEF section, by line range, with its stated count."""

    def __init__(self, path, lines, keyword):
        statements = [i for i, line in enumerate(lines) if line[:1] not in " \t"]
        begin = [i for i in statements if re.match(rf"{keyword} \d+ ;", lines[i])]
        end = [i for i in statements if lines[i].startswith(f"END {keyword}")]
        if len(begin) != 1 or len(end) != 1 or end[0] < begin[0]:
            fail(f"{path}: no single {keyword} section")
        self.begin = begin[0]
        self.end = end[0]
        self.count = int(lines[self.begin].split()[1])
        self.entries = {}
        self.order = []
        current = None
        for index in range(self.begin + 1, self.end):
            text = lines[index].strip()
            if current is None:
                match = re.match(r"- (\S+)", text)
                if not match:
                    fail(f"{path}:{index + 1}: unparsed line in {keyword}: {text}")
                current = (match.group(1), index)
            if text.endswith(";"):
                name, first = current
                if name in self.entries:
                    fail(f"{path}: {keyword} has {name} twice")
                self.entries[name] = (first, index + 1)
                self.order.append(name)
                current = None
        if current is not None:
            fail(f"{path}: {keyword} entry {current[0]} has no end")
        if len(self.entries) != self.count:
            fail(f"{path}: {keyword} states {self.count} entries and holds {len(self.entries)}")

    def entry(self, lines, name):
        first, last = self.entries[name]
        return Entry(name, lines[first:last])


def read(path):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    with open(path, newline="") as handle:
        return handle.read().splitlines(keepends=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--eco", required=True, help="ECO DEF, touched nets without wires")
    parser.add_argument("--routed", required=True, help="DEF of the session that routed them")
    parser.add_argument("--nets", required=True, help="touched nets, one a line")
    parser.add_argument("--out", required=True)
    parser.add_argument("--compare", help="DEF whose NETS entries are compared with the result")
    parser.add_argument("--unrouted", help="nets whose pins changed but which have nothing to route, one a line")
    options = parser.parse_args()

    unrouted = []
    if options.unrouted:
        with open(options.unrouted) as handle:
            unrouted = [line.strip() for line in handle if line.strip()]

    with open(options.nets) as handle:
        listed = [line.strip() for line in handle if line.strip()]
    if not listed:
        fail(f"{options.nets} lists no nets")
    if len(set(listed)) != len(listed):
        fail(f"{options.nets} lists a net twice")

    eco_lines = read(options.eco)
    routed_lines = read(options.routed)
    eco_nets = Section(options.eco, eco_lines, "NETS")
    routed_nets = Section(options.routed, routed_lines, "NETS")
    if eco_nets.count != routed_nets.count:
        fail(f"{eco_nets.count} nets in {options.eco}, {routed_nets.count} in {options.routed}")
    for name in listed:
        for path, section in ((options.eco, eco_nets), (options.routed, routed_nets)):
            if name not in section.entries:
                fail(f"listed net {name} is not in {path}")

    # ------------------------------------------------------------------------
    # Listed nets: the ECO's header, the routed wiring
    # ------------------------------------------------------------------------

    replaced = {}
    used_vias = set()
    for name in listed:
        eco = eco_nets.entry(eco_lines, name)
        routed = routed_nets.entry(routed_lines, name)
        if eco.wiring:
            fail(f"listed net {name} still has wiring in {options.eco}")
        if eco.connections() != routed.connections():
            fail(f"net {name} connects other pins in {options.routed}")
        # The routing session may give a net a spacing rule of its own, at
        # the layers' widths, which the ECO's header leaves out again.
        if eco.attributes() != routed.attributes():
            fail(f"net {name} has other attributes in {options.routed}: {' '.join(routed.attributes())}")
        if not routed.wiring:
            if len(eco.connections()) >= 2:
                fail(f"listed net {name} has no wiring in {options.routed}")
            continue
        header = eco.header[:-1] + [re.sub(r"\s*;(\s*)$", r"\1", eco.header[-1])]
        replaced[name] = header + routed.wiring
        used_vias |= routed.vias()

    # ------------------------------------------------------------------------
    # Vias that the router made
    # ------------------------------------------------------------------------

    # A via that the routed wiring names and only the routed DEF defines is
    # added to the ECO's VIAS section; every line there stays as it was.
    eco_vias = Section(options.eco, eco_lines, "VIAS")
    routed_vias = Section(options.routed, routed_lines, "VIAS")
    added_vias = sorted(name for name in used_vias if name not in eco_vias.entries and name in routed_vias.entries)
    added_lines = []
    for name in added_vias:
        first, last = routed_vias.entries[name]
        added_lines += routed_lines[first:last]

    # ------------------------------------------------------------------------
    # Spliced DEF
    # ------------------------------------------------------------------------

    starts = {eco_nets.entries[name][0]: name for name in replaced}
    output = []
    index = 0
    while index < len(eco_lines):
        line = eco_lines[index]
        if index == eco_vias.begin and added_vias:
            line = re.sub(r"^VIAS \d+ ;", f"VIAS {eco_vias.count + len(added_vias)} ;", line)
        if index == eco_vias.end:
            output += added_lines
        if index in starts:
            name = starts[index]
            output += replaced[name]
            index = eco_nets.entries[name][1]
            continue
        output.append(line)
        index += 1
    with open(options.out, "w", newline="") as handle:
        handle.writelines(output)

    print(f"def_splice: {len(replaced)} of {len(listed)} listed nets spliced, "
          f"{eco_nets.count - len(replaced)} entries kept, {len(added_vias)} vias added")
    for name in added_vias:
        print(f"def_splice: via {name} added")

    # ------------------------------------------------------------------------
    # Comparison with a base
    # ------------------------------------------------------------------------

    if options.compare:
        base_lines = read(options.compare)
        base_nets = Section(options.compare, base_lines, "NETS")
        out_nets = Section(options.out, output, "NETS")
        differing = []
        for name in sorted(set(base_nets.entries) | set(out_nets.entries)):
            if name not in base_nets.entries or name not in out_nets.entries:
                differing.append(name)
                continue
            base_first, base_last = base_nets.entries[name]
            out_first, out_last = out_nets.entries[name]
            if base_lines[base_first:base_last] != output[out_first:out_last]:
                differing.append(name)
        # A net that changed its pins with nothing to route may differ, as
        # long as it has no wires.
        for name in unrouted:
            if name in out_nets.entries:
                first, last = out_nets.entries[name]
                if any("ROUTED" in line or "FIXED" in line for line in output[first:last]):
                    fail(f"net {name} has nothing to route but has wires")
        unlisted = [name for name in differing if name not in listed and name not in unrouted]
        print(f"def_splice: {len(differing)} NETS entries differ from {options.compare}, "
              f"{len(listed)} listed, {len(unrouted)} without wires, {len(unlisted)} not listed")
        for name in listed:
            if name not in differing:
                print(f"def_splice: listed net {name} is as in {options.compare}")
        if unlisted:
            fail(f"nets that are not listed differ from {options.compare}: {' '.join(unlisted[:20])}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
