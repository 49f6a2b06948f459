#!/usr/bin/env python3
# =============================================================================
# check_accumulator_access.py : every accumulator macro read and written
# =============================================================================

import argparse
import json
import re
import sys

LINE = re.compile(r"^accumulator macro (\S+): (\d+) reads, (\d+) writes$")


# Bench top, sources with include folders, defines or runs of a design description
def design_field(path, field):
    design = json.load(open(path))
    bench = design["bench"]
    if field == "runs":
        return bench["plusargs"]
    if field == "top":
        return [bench["top"]]
    if field == "sources":
        folders = design.get("inc", []) + bench.get("inc", [])
        return [f"-I{folder}" for folder in folders] + design["files"] + bench["files"]
    defines = bench.get("defines") or []
    if isinstance(defines, dict):
        defines = [name if value is None else f"{name}={value}" for name, value in defines.items()]
    return defines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", help="print a field of this design description and stop")
    parser.add_argument("--field", choices=["top", "sources", "defines", "runs"])
    parser.add_argument("--macros", type=int, help="accumulator macros in the level")
    parser.add_argument("logs", nargs="*")
    args = parser.parse_args()

    if args.design:
        print(("\n" if args.field == "runs" else " ").join(design_field(args.design, args.field)))
        return 0
    if args.macros is None or not args.logs:
        parser.error("--macros and at least one log are needed")

    totals = {}
    failed = []
    for log in args.logs:
        passed = False
        with open(log) as text:
            for line in text:
                line = line.strip()
                if line == "BENCH PASS":
                    passed = True
                match = LINE.match(line)
                if match:
                    name = match.group(1).removesuffix(".u_access")
                    reads, writes = totals.get(name, (0, 0))
                    totals[name] = (reads + int(match.group(2)), writes + int(match.group(3)))
        if not passed:
            failed.append(f"{log}: no BENCH PASS")

    # Totals over the runs
    width = max((len(name) for name in totals), default=10)
    print(f"{'macro':<{width}}  {'reads':>9}  {'writes':>9}")
    for name in sorted(totals):
        reads, writes = totals[name]
        print(f"{name:<{width}}  {reads:>9}  {writes:>9}")
        if reads == 0 or writes == 0:
            failed.append(f"{name}: {reads} reads, {writes} writes")
    if len(totals) != args.macros:
        failed.append(f"{len(totals)} accumulator macros reported, expected {args.macros}")

    print(f"{len(args.logs)} runs, {len(totals)} macros")
    for line in failed:
        print(f"FAIL {line}")
    print("access-check: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
