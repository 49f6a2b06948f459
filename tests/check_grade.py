#!/usr/bin/env python3
# ============================================================================
# check_grade.py : one clock period in every input of a level
# ============================================================================

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

# Sign-off levels and the design whose constraints each one reads
LEVELS = {"mxu_partition": "mxu_partition", "kampar_mxu": "kampar_mxu",
          "mxu_partition_r256": "mxu_partition_r256", "kampar_mxu_r256": "kampar_mxu_r256"}


def sdc_period_ns(path):
    found = re.findall(r"^set period\s+([0-9.]+)\s*$", path.read_text(), re.MULTILINE)
    if len(found) != 1:
        raise ValueError(f"{path}: {len(found)} 'set period' lines, one expected")
    return float(found[0]) / 1000.0


def limits_period_ns(path):
    limits = tomllib.loads(path.read_text())
    periods = [clock["period_ns"] for clock in limits.get("timing", {}).get("clock", [])
               if "func" in clock.get("modes", ["func"])]
    if len(periods) != 1:
        raise ValueError(f"{path}: {len(periods)} clocks of mode func, one expected")
    return float(periods[0])


def plusarg_periods(label, plusargs):
    found = []
    for line in plusargs:
        values = re.findall(r"\+period_ns=([0-9.]+)", line)
        if len(values) != 1:
            raise ValueError(f"{label}: run '{line}' gives {len(values)} +period_ns, one expected")
        found.append((f"{label} '{line}'", float(values[0])))
    return found


def level_figures(root, level):
    design_name = LEVELS[level]
    figures = [("SDC flow/constraints/%s.func.sdc" % design_name,
                sdc_period_ns(root / "flow" / "constraints" / f"{design_name}.func.sdc"))]
    figures.append((f"locked limits of {level}", limits_period_ns(root / "signoff" / f"{level}.limits.toml")))

    design = json.loads((root / "designs" / f"{level}.json").read_text())
    clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
    if len(clocks) != 1:
        raise ValueError(f"designs/{level}.json: {len(clocks)} entries for clk, one expected")
    figures.append((f"designs/{level}.json period_ns", float(clocks[0]["period_ns"])))
    figures.append((f"designs/{level}.json target_ns", float(clocks[0]["target_ns"])))
    figures += plusarg_periods(f"designs/{level}.json bench", design["bench"]["plusargs"])

    config = tomllib.loads((root / "signoff" / f"{level}.toml").read_text())
    for bench in config.get("extra_bench", []):
        figures += plusarg_periods(f"signoff/{level}.toml extra bench {bench['top']}", bench["plusargs"])

    # A planted fault names the bench run that must fail by its plusargs,
    # period included, so a fault left on a run of another grade catches
    # nothing.
    runs = {",".join(word.lstrip("+") for word in line.split()) for line in design["bench"]["plusargs"]}
    for fault in config.get("fault", []):
        target = fault.get("fails", "")
        if target.startswith("bench:run/") and target[len("bench:run/"):] not in runs:
            raise ValueError(f"signoff/{level}.toml: fault {fault.get('patch', fault.get('name'))} "
                             f"names {target}, which is no bench run")
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", default=Path(__file__).resolve().parent.parent, type=Path)
    args = parser.parse_args()

    failures = 0
    for level in LEVELS:
        try:
            figures = level_figures(args.root, level)
        except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
            print(f"{level}: FAIL, {error}")
            failures += 1
            continue
        period = figures[0][1]
        wrong = [(name, value) for name, value in figures if abs(value - period) > 1e-9]
        for name, value in wrong:
            print(f"{level}: FAIL, {name} gives {value:.3f} ns against {period:.3f} ns in the SDC")
        print(f"{level}: {'FAIL' if wrong else 'pass'}, period {period:.3f} ns in {len(figures)} places")
        failures += bool(wrong)

    print("grade check:", "FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
