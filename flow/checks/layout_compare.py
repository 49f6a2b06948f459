#!/usr/bin/env python3
# ============================================================================
# layout_compare.py : a level's DEF and GDS against another build's
# ============================================================================

"""Compare two builds of one level, DEF against DEF and GDS against GDS.

The DEFs must match line for line. The GDS files must match record for
record; only the modification and access times that every library and
structure header carries may differ. Where they do not match, every
difference is listed: DEF statements by section and name with their lines,
GDS structures with the elements that only one file holds, and, for a tile,
the blocks whose merged layout holds each differing structure.
"""

import argparse
import collections
import hashlib
import struct
import sys

# ----------------------------------------------------------------------------
# GDSII records
# ----------------------------------------------------------------------------

HEADER, BGNLIB, LIBNAME, UNITS, ENDLIB = 0x00, 0x01, 0x02, 0x03, 0x04
BGNSTR, STRNAME, ENDSTR = 0x05, 0x06, 0x07
BOUNDARY, PATH, SREF, AREF, TEXT, NODE, BOX = 0x08, 0x09, 0x0A, 0x0B, 0x0C, 0x15, 0x2D
LAYER, DATATYPE, WIDTH, XY, ENDEL, SNAME, COLROW = 0x0D, 0x0E, 0x0F, 0x10, 0x11, 0x12, 0x13
TEXTTYPE, STRING, STRANS, MAG, ANGLE, BOXTYPE, NODETYPE = 0x16, 0x19, 0x1A, 0x1B, 0x1C, 0x2E, 0x2A
ELEMENTS = {BOUNDARY: "BOUNDARY", PATH: "PATH", SREF: "SREF", AREF: "AREF", TEXT: "TEXT", NODE: "NODE", BOX: "BOX"}
NAMES = {HEADER: "HEADER", BGNLIB: "BGNLIB", LIBNAME: "LIBNAME", UNITS: "UNITS", ENDLIB: "ENDLIB",
         BGNSTR: "BGNSTR", STRNAME: "STRNAME", ENDSTR: "ENDSTR", LAYER: "LAYER", DATATYPE: "DATATYPE",
         WIDTH: "WIDTH", XY: "XY", ENDEL: "ENDEL", SNAME: "SNAME", COLROW: "COLROW", TEXTTYPE: "TEXTTYPE",
         STRING: "STRING", STRANS: "STRANS", MAG: "MAG", ANGLE: "ANGLE", **ELEMENTS}

# Lines of one kind printed before the rest is left to the report
SHOWN = 20


def gds_records(data, path):
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: truncated record at byte {offset}")
        length, kind = struct.unpack(">HB", data[offset:offset + 3])
        if length < 4:
            if length == 0 and not data[offset:].strip(b"\0"):
                return
            raise ValueError(f"{path}: record of length {length} at byte {offset}")
        yield offset, kind, data[offset:offset + length]
        offset += length


def real8(raw):
    """GDSII eight-byte excess-64 real."""
    sign = -1 if raw[0] & 0x80 else 1
    exponent = (raw[0] & 0x7F) - 64
    mantissa = int.from_bytes(raw[1:8], "big") / float(1 << 56)
    return sign * mantissa * 16.0 ** exponent


class GdsFile:
    """Library header, structures in order and the cell graph of one file."""

    def __init__(self, path):
        self.path = path
        with open(path, "rb") as handle:
            self.data = handle.read()

    def index(self):
        self.header = []
        self.order = []
        self.spans = {}
        self.digests = {}
        self.children = collections.defaultdict(set)
        self.metres = 1e-9
        self.records = 0
        name = None
        start = None
        hasher = None
        for offset, kind, record in gds_records(self.data, self.path):
            self.records += 1
            if kind == BGNSTR:
                start = offset
                hasher = hashlib.sha256()
                continue
            if start is None:
                if kind == UNITS and len(record) == 20:
                    self.metres = real8(record[12:20])
                if kind != BGNLIB:
                    self.header.append(record)
                continue
            hasher.update(record)
            if kind == STRNAME:
                name = record[4:].rstrip(b"\0").decode("ascii", "replace")
            elif kind == SNAME:
                self.children[name].add(record[4:].rstrip(b"\0").decode("ascii", "replace"))
            elif kind == ENDSTR:
                if name in self.spans:
                    name = f"{name} (second copy)"
                self.order.append(name)
                self.spans[name] = (start, offset + len(record))
                self.digests[name] = hasher.digest()
                name = start = hasher = None

    def elements(self, name):
        """Each element of a structure as its raw records, with its byte offset."""
        start, end = self.spans[name]
        found = []
        current = None
        for offset, kind, record in gds_records(self.data[start:end], self.path):
            if kind in ELEMENTS:
                current = (start + offset, [record])
            elif current is not None:
                current[1].append(record)
                if kind == ENDEL:
                    found.append((current[0], b"".join(current[1])))
                    current = None
        return found

    def describe(self, element):
        """One line naming an element's kind, layer or cell, and place in um."""
        parts = []
        kind = None
        for _, record_kind, record in gds_records(element, self.path):
            body = record[4:]
            if record_kind in ELEMENTS:
                kind = ELEMENTS[record_kind]
                parts.append(kind)
            elif record_kind in (LAYER, DATATYPE, TEXTTYPE, BOXTYPE, NODETYPE):
                value = struct.unpack(">h", body[:2])[0]
                parts.append(f"{NAMES.get(record_kind, 'type').lower()} {value}")
            elif record_kind == WIDTH:
                parts.append(f"width {struct.unpack('>i', body[:4])[0] * self.metres * 1e6:.3f}")
            elif record_kind in (SNAME, STRING):
                parts.append(body.rstrip(b"\0").decode("ascii", "replace"))
            elif record_kind == STRANS:
                parts.append("mirrored" if body[0] & 0x80 else "")
            elif record_kind == ANGLE:
                parts.append(f"R{real8(body):g}")
            elif record_kind == MAG:
                parts.append(f"mag {real8(body):g}")
            elif record_kind == COLROW:
                parts.append("array %d x %d" % struct.unpack(">hh", body[:4]))
            elif record_kind == XY:
                values = struct.unpack(f">{len(body) // 4}i", body)
                xs = [value * self.metres * 1e6 for value in values[0::2]]
                ys = [value * self.metres * 1e6 for value in values[1::2]]
                if kind in ("SREF", "AREF", "TEXT"):
                    parts.append(f"at ({xs[0]:.3f} {ys[0]:.3f})")
                else:
                    parts.append(f"({min(xs):.3f} {min(ys):.3f}) ({max(xs):.3f} {max(ys):.3f}), {len(xs)} points")
        return " ".join(part for part in parts if part)


# ----------------------------------------------------------------------------
# GDS comparison
# ----------------------------------------------------------------------------

def same_records(base, other):
    """Record for record but the header times. Returns the verdict and counts."""
    count = stamps = stamped = 0
    base_iter = gds_records(base.data, base.path)
    other_iter = gds_records(other.data, other.path)
    while True:
        left = next(base_iter, None)
        right = next(other_iter, None)
        if left is None and right is None:
            return True, count, stamps, stamped
        if left is None or right is None:
            return False, count, stamps, stamped
        _, kind, record = left
        _, other_kind, other_record = right
        count += 1
        if kind in (BGNLIB, BGNSTR) and kind == other_kind and len(record) == len(other_record):
            stamped += 1
            stamps += record != other_record
            continue
        if record != other_record:
            return False, count, stamps, stamped


def owners(gds, blocks, top):
    """For every structure, the named blocks (and the top) whose trees hold it."""
    held = collections.defaultdict(set)
    for root in [top] + blocks:
        if root not in gds.spans:
            continue
        stack = [root]
        seen = set()
        while stack:
            name = stack.pop()
            if name in seen:
                continue
            seen.add(name)
            held[name].add(root)
            stack.extend(child for child in gds.children.get(name, ()) if not (child in blocks and child != root))
    return held


def compare_gds(base_path, other_path, top, blocks, report):
    base = GdsFile(base_path)
    other = GdsFile(other_path)
    same, count, stamps, stamped = same_records(base, other)
    if same:
        report.line(f"gds: {count} records, equal but for the times in {stamps} of {stamped} library and structure headers")
        return True

    base.index()
    other.index()
    listed = len(report.lines)
    report.line(f"gds: {base.records} records against {other.records}, differing from record {count}")
    if base.header != other.header:
        report.item("gds header", "library header records differ (HEADER, LIBNAME, UNITS or the like)")
    held = owners(base, blocks, top) if top else {}
    held_other = owners(other, blocks, top) if top else {}

    def where(name):
        roots = sorted(held.get(name, set()) | held_other.get(name, set()))
        return f" [in {', '.join(roots)}]" if roots else ""

    for name in base.order:
        if name not in other.spans:
            report.item("gds structure", f"{name} only in reference, {len(base.elements(name))} elements{where(name)}")
    for name in other.order:
        if name not in base.spans:
            report.item("gds structure", f"{name} only in candidate, {len(other.elements(name))} elements{where(name)}")

    changed = [name for name in base.order if name in other.spans and base.digests[name] != other.digests[name]]
    for name in changed:
        base_elements = base.elements(name)
        other_elements = other.elements(name)
        base_count = collections.Counter(element for _, element in base_elements)
        other_count = collections.Counter(element for _, element in other_elements)
        only_base = base_count - other_count
        only_other = other_count - base_count
        if not only_base and not only_other:
            report.item("gds order", f"{name}: the same {len(base_elements)} elements in another order{where(name)}")
            continue
        report.item("gds structure", f"{name}: {sum(only_base.values())} elements only in reference, "
                    f"{sum(only_other.values())} only in candidate, of {len(base_elements)} and {len(other_elements)}{where(name)}")
        for side, gds, elements, extra in (("reference", base, base_elements, only_base), ("candidate", other, other_elements, only_other)):
            left = collections.Counter(extra)
            for offset, element in elements:
                if left[element] > 0:
                    left[element] -= 1
                    report.item("gds element", f"{name}: only in {side} at byte {offset}: {gds.describe(element)}")

    common = [name for name in base.order if name in other.spans]
    if not changed and [n for n in other.order if n in base.spans] != common:
        report.item("gds order", "the same structures in another order")
    if len(report.lines) == listed + 1:
        report.item("gds record", f"record {count} differs, in no structure or header that the listing tells apart")
    return False


# ----------------------------------------------------------------------------
# DEF comparison
# ----------------------------------------------------------------------------

SECTIONS = {"COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS",
            "SCANCHAINS", "GROUPS", "REGIONS", "VIAS", "NONDEFAULTRULES", "STYLES", "PROPERTYDEFINITIONS",
            "BEGINEXT"}


def def_statements(lines):
    """Statements keyed by section and name, each with its first line number and lines."""
    statements = {}
    order = []
    seen = collections.Counter()
    section = None
    current = None

    def add(key, number, text):
        seen[key] += 1
        if seen[key] > 1:
            key = (key[0], f"{key[1]} #{seen[key]}")
        statements[key] = (number, text)
        order.append(key)
        return key

    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        if current is not None:
            current[2].append(line)
            if line.rstrip().endswith(";"):
                add(current[0], current[1], current[2])
                current = None
            continue
        if section and words[0] == "END" and len(words) > 1 and words[1] == section:
            add((section, "END"), number, [line])
            section = None
            continue
        if section and section != "PROPERTYDEFINITIONS" and words[0] == "-":
            key = (section, words[1] if len(words) > 1 else "-")
            if words[1:2] == ["LAYER"] or words[1:2] == ["PLACEMENT"]:
                key = (section, " ".join(words[1:3]))
            if line.rstrip().endswith(";"):
                add(key, number, [line])
            else:
                current = [key, number, [line]]
            continue
        if section:
            add((section, words[0]), number, [line])
            continue
        if words[0] in SECTIONS:
            section = words[0]
            add((section, "count"), number, [line])
            continue
        name = " ".join(words[:2]) if words[0] in ("ROW", "DESIGN") else words[0]
        add(("", name), number, [line])
    if current is not None:
        add(current[0], current[1], current[2])
    return statements, order


def label(key):
    return f"{key[0]} {key[1]}".strip()


def compare_def(base, other, report):
    with open(base) as handle:
        base_lines = handle.readlines()
    with open(other) as handle:
        other_lines = handle.readlines()
    if base_lines == other_lines:
        report.line(f"def: {len(base_lines)} lines, equal")
        return True

    first = next((n for n, (a, b) in enumerate(zip(base_lines, other_lines), 1) if a != b),
                 min(len(base_lines), len(other_lines)) + 1)
    listed = len(report.lines)
    report.line(f"def: {len(base_lines)} lines against {len(other_lines)}, differing from line {first}")
    base_statements, base_order = def_statements(base_lines)
    other_statements, other_order = def_statements(other_lines)
    for key in base_order:
        if key not in other_statements:
            number, text = base_statements[key]
            report.item("def statement", f"{label(key)} only in reference, line {number}: {text[0].strip()}")
    for key in other_order:
        if key not in base_statements:
            number, text = other_statements[key]
            report.item("def statement", f"{label(key)} only in candidate, line {number}: {text[0].strip()}")

    changed = 0
    for key in base_order:
        if key not in other_statements:
            continue
        base_number, base_text = base_statements[key]
        other_number, other_text = other_statements[key]
        if base_text == other_text:
            continue
        changed += 1
        if len(base_text) == 1 and len(other_text) == 1:
            report.item("def statement", f"{label(key)} differs, line {base_number}: {base_text[0].strip()}"
                        f"  against line {other_number}: {other_text[0].strip()}")
            continue
        base_count = collections.Counter(line.strip() for line in base_text)
        other_count = collections.Counter(line.strip() for line in other_text)
        only_base = base_count - other_count
        only_other = other_count - base_count
        report.item("def statement", f"{label(key)} differs (lines {base_number} and {other_number}): "
                    f"{sum(only_base.values())} of {len(base_text)} lines only in reference, "
                    f"{sum(only_other.values())} of {len(other_text)} only in candidate")
        if not only_base and not only_other:
            report.item("def order", f"{label(key)}: the same lines in another order")
        for side, start, text, extra in (("reference", base_number, base_text, only_base),
                                          ("candidate", other_number, other_text, only_other)):
            left = collections.Counter(extra)
            for offset, line in enumerate(text):
                if left[line.strip()] > 0:
                    left[line.strip()] -= 1
                    report.item("def line", f"{label(key)}: only in {side}, line {start + offset}: {line.strip()}")

    common_base = [key for key in base_order if key in other_statements]
    common_other = [key for key in other_order if key in base_statements]
    if not changed and common_base != common_other:
        report.item("def order", "the same statements in another order")
    if len(report.lines) == listed + 1:
        line = lambda lines: lines[first - 1].rstrip() if first <= len(lines) else "(end of file)"
        report.item("def line", f"line {first}: {line(base_lines)}  against {line(other_lines)}")
    return False


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.lines = []
        self.counts = collections.Counter()
        self.printed = []

    def line(self, text):
        self.lines.append(text)
        self.printed.append(text)

    def item(self, kind, text):
        self.lines.append(f"{kind}: {text}")
        self.counts[kind] += 1
        if self.counts[kind] <= SHOWN:
            self.printed.append(f"{kind}: {text}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="defs", nargs=2, metavar=("REFERENCE", "CANDIDATE"), required=True)
    parser.add_argument("--gds", nargs=2, metavar=("REFERENCE", "CANDIDATE"), required=True)
    parser.add_argument("--top", help="top structure of the GDS, for naming where a difference lies")
    parser.add_argument("--blocks", nargs="*", default=[], help="hardened blocks merged into the GDS")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    report = Report()
    report.line(f"reference: {args.defs[0]}, {args.gds[0]}")
    report.line(f"candidate: {args.defs[1]}, {args.gds[1]}")
    report.line("compared: every DEF line, every GDS record")
    if args.blocks:
        report.line(f"compared: the layout of {', '.join(args.blocks)} as merged into the GDS")
    report.line("not compared: the library and structure header times, the level's LEF, Liberty, netlists and parasitics")
    try:
        same = compare_def(*args.defs, report)
        same = compare_gds(*args.gds, args.top, args.blocks, report) and same
    except (OSError, ValueError) as error:
        report.line(f"error: {error}")
        same = False
    for kind, count in sorted(report.counts.items()):
        report.line(f"differences: {count} {kind} lines")
    report.line(f"layout-compare: {'PASS' if same else 'FAIL'}")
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
