#!/usr/bin/env python3
# ============================================================================
# equivalence_summary.py : verdict and differences of an eqcheck report
# ============================================================================

import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report", help="report_json of an eqcheck job")
parser.add_argument("--label", default="equivalence")
options = parser.parse_args()

try:
    with open(options.report) as handle:
        report = json.load(handle)
except (OSError, ValueError) as error:
    print(f"{options.label}: no report ({error}), so eqcheck did not finish")
    print(f"{options.label}: FAIL")
    sys.exit(1)

# Verdict and claim
verdict = report.get("verdict", "none")
print(f"{options.label}: {verdict}, exit {report.get('exit_code')}")
if report.get("claim"):
    print(f"claim: {report['claim']}")
if report.get("why"):
    print(f"why: {report['why']}")
for reason in report.get("reasons") or []:
    print(f"reason: {reason}")

# Compare points of both designs
comparison = report.get("comparison") or {}
print(f"compare points: {comparison.get('compare_points_compared', 0)} of "
      f"{comparison.get('compare_points_comparable', 0)} compared")
for design in report.get("designs") or []:
    points = design.get("compare_points") or {}
    inputs = design.get("free_variables") or {}
    print(f"{design.get('role', 'design')} {design.get('top')} ({', '.join(design.get('inputs', []))}): "
          f"{points.get('collected', 0)} points, {points.get('one_sided', 0)} one-sided, "
          f"{inputs.get('sequential_outputs', 0)} registers, {inputs.get('one_sided', 0)} one-sided inputs")

# Differing points, then the cells that can explain them
for difference in comparison.get("differences") or []:
    golden = difference.get("golden")
    candidate = difference.get("candidate")
    names = golden if golden == candidate else f"{golden} against {candidate}"
    print(f"difference: {names}, frame {difference.get('frames')}")
if comparison.get("differences_truncated"):
    print(f"difference: more than the {len(comparison.get('differences') or [])} listed")
diagnosis = report.get("diagnosis") or {}
for suspect in diagnosis.get("suspects") or []:
    should = f", should be {suspect['should_be']}" if suspect.get("should_be") else ""
    print(f"suspect: {suspect.get('cell')} ({suspect.get('type')}) net {suspect.get('net')}{should}")
for kind in ("unmatched", "open", "notes"):
    for entry in diagnosis.get(kind) or []:
        print(f"{kind}: {entry}")

passed = verdict == "EQUIVALENT" and report.get("exit_code") == 0
print(f"{options.label}: {'PASS' if passed else 'FAIL'}")
sys.exit(0 if passed else 1)
