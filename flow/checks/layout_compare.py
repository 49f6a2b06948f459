#!/usr/bin/env python3
# ============================================================================
# layout_compare.py : a level's DEF and GDS against another build's
# ============================================================================

"""Compare two builds of one level, DEF against DEF and GDS against GDS.

The DEFs must match line for line. The GDS files must match record for
record; only the modification and access times that every library and
structure header carries may differ. Any other difference fails, with the
first differing line or record named.
"""

import argparse
import struct
import sys

# GDSII record types whose data are timestamps
BGNLIB = 0x01
BGNSTR = 0x05
NAMES = {0x00: "HEADER", 0x01: "BGNLIB", 0x02: "LIBNAME", 0x05: "BGNSTR", 0x06: "STRNAME",
         0x08: "BOUNDARY", 0x09: "PATH", 0x0A: "SREF", 0x0B: "AREF", 0x0C: "TEXT",
         0x0D: "LAYER", 0x0E: "DATATYPE", 0x10: "XY", 0x11: "ENDEL", 0x12: "SNAME",
         0x16: "TEXTTYPE", 0x19: "STRING", 0x1A: "STRANS", 0x1C: "ANGLE"}


def gds_records(path):
    with open(path, "rb") as handle:
        data = handle.read()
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


def compare_def(base, other, report):
    with open(base) as handle:
        base_lines = handle.readlines()
    with open(other) as handle:
        other_lines = handle.readlines()
    for number, (left, right) in enumerate(zip(base_lines, other_lines), 1):
        if left != right:
            report.append(f"def: line {number} differs:\n  {left.rstrip()}\n  {right.rstrip()}")
            return False
    if len(base_lines) != len(other_lines):
        report.append(f"def: {len(base_lines)} lines against {len(other_lines)}")
        return False
    report.append(f"def: {len(base_lines)} lines, equal")
    return True


def compare_gds(base, other, report):
    count = 0
    stamps = 0
    stamped = 0
    base_iter = gds_records(base)
    other_iter = gds_records(other)
    while True:
        left = next(base_iter, None)
        right = next(other_iter, None)
        if left is None and right is None:
            break
        if left is None or right is None:
            report.append(f"gds: one file ends after {count} records")
            return False
        offset, kind, record = left
        _, other_kind, other_record = right
        count += 1
        if kind in (BGNLIB, BGNSTR) and kind == other_kind and len(record) == len(other_record):
            stamped += 1
            stamps += record != other_record
            continue
        if record != other_record:
            name = NAMES.get(kind, f"type 0x{kind:02x}")
            report.append(f"gds: record {count} ({name}, byte {offset}) differs")
            return False
    report.append(f"gds: {count} records, equal but for the times in {stamps} of {stamped} library and structure headers")
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="defs", nargs=2, metavar=("BASE", "OTHER"), required=True)
    parser.add_argument("--gds", nargs=2, metavar=("BASE", "OTHER"), required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    report = [f"base:  {args.defs[0]}, {args.gds[0]}", f"other: {args.defs[1]}, {args.gds[1]}"]
    try:
        same = compare_def(*args.defs, report)
        same = compare_gds(*args.gds, report) and same
    except (OSError, ValueError) as error:
        report.append(f"error: {error}")
        same = False
    report.append(f"layout-compare: {'PASS' if same else 'FAIL'}")
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))
    return 0 if same else 1


if __name__ == "__main__":
    sys.exit(main())
