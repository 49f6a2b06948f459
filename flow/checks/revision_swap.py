#!/usr/bin/env python3
# ============================================================================
# revision_swap.py : gate-level runs of the tile, each revision pair swapped
# ============================================================================

import argparse
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import revision_nets as nets  # noqa: E402

BEAT = re.compile(r"^beat (\d+) (\w+) last ([01xzXZ]) data ([0-9a-fA-FxXzZ]{32})$", re.M)
SUMMARY = re.compile(r"^beats (\d+) of (\d+), faults (\d+)$", re.M)
FAULT = re.compile(r"^fault: .*$", re.M)
STATUS_KINDS = ("status", "refused")


class SwapError(Exception):
    pass


# ----------------------------------------------------------------------------
# Copies
# ----------------------------------------------------------------------------

def swapped_copy(netlist, pair, revision):
    """Text of the netlist with every load of pair's net moved to the other
    cell of the pair, as a metal change would, and the count moved."""
    instances = netlist.instances
    high = instances.get(nets.high_name(pair))
    low = instances.get(nets.low_name(pair))
    if high is None or low is None:
        raise SwapError(f"pair {pair}: no cell {nets.high_name(pair) if high is None else nets.low_name(pair)}")
    source, source_pin, target, target_pin = (low, nets.LOW_PIN, high, nets.HIGH_PIN)
    if revision >> pair & 1:
        source, source_pin, target, target_pin = (high, nets.HIGH_PIN, low, nets.LOW_PIN)

    def single(instance, pin):
        references = instance.pins.get(pin, [])
        if len(references) != 1 or len(references[0].bits) != 1 or references[0].bits[0] is None:
            raise SwapError(f"pair {pair}: {instance.name} has no single net on pin {pin}")
        return references[0]

    source_net = single(source, source_pin).bits[0]
    target_reference = single(target, target_pin)
    replacement = netlist.text[target_reference.start:target_reference.end]

    if source_net in netlist.ports:
        raise SwapError(f"pair {pair}: net {source_net} is a port")
    for left, right, position in netlist.assigns:
        if source_net in left + right:
            raise SwapError(f"pair {pair}: net {source_net} is in an assign at line {netlist.line_of(position)}")

    spans = []
    for instance in instances.values():
        if instance is source or instance is target:
            continue
        for pin, references in instance.pins.items():
            for reference in references:
                if source_net not in reference.bits:
                    continue
                if len(reference.bits) != 1:
                    raise SwapError(f"pair {pair}: {instance.name}/{pin} takes {source_net} in a bus select")
                spans.append((reference.start, reference.end))

    # An escaped name ends at white space.
    text = netlist.text
    for start, end in sorted(spans, reverse=True):
        separator = " " if replacement.startswith("\\") and not text[end:end + 1].isspace() else ""
        text = text[:start] + replacement + separator + text[end:]
    return text, len(spans)


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

class Run:
    def __init__(self, name, pair, revision, netlist):
        self.name = name
        self.pair = pair
        self.revision = revision
        self.netlist = netlist
        self.moved = None
        self.beats = []
        self.faults = []
        self.seconds = 0.0
        self.changed = "-"


def simulate(run, command, sources, bench, work, timeout):
    log = work / f"{run.name.replace(' ', '_')}.log"
    arguments = shlex.split(command) + sources + [str(run.netlist), bench, f"+revision={run.revision}"]
    started = time.monotonic()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(arguments, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        code = result.returncode
    except subprocess.TimeoutExpired:
        code = None
    except OSError as error:
        run.faults.append(f"{run.name}: simulator did not start: {error}")
        return
    run.seconds = time.monotonic() - started
    text = log.read_text()

    run.beats = [(int(cycle), kind, last.lower(), data.lower()) for cycle, kind, last, data in BEAT.findall(text)]
    summary = SUMMARY.search(text)
    if code is None:
        run.faults.append(f"{run.name}: no end after {timeout} s, see {log}")
    elif summary is None:
        run.faults.append(f"{run.name}: the bench did not finish (exit {code}), see {log}")
    elif code != 0 or summary.group(3) != "0":
        run.faults.append(f"{run.name}: bench failed (exit {code}, {summary.group(3)} faults), see {log}")
        run.faults += [f"{run.name}: {line}" for line in FAULT.findall(text)[:2]]
    if summary and len(run.beats) != int(summary.group(1)):
        run.faults.append(f"{run.name}: {len(run.beats)} beats in the log, the bench counted {summary.group(1)}")


def count(run, kind):
    return sum(1 for beat in run.beats if beat[1] == kind)


def check_base(base, revision):
    for kind in ("status", "refused", "result"):
        if count(base, kind) == 0:
            base.faults.append(f"base: no {kind} beat")
    for cycle, kind, last, data in base.beats:
        if "x" in data or "z" in data:
            base.faults.append(f"base: cycle {cycle}: unknown bits in {data}")
        elif kind in STATUS_KINDS and int(data, 16) >> nets.BEAT_BIT & 0xF != revision:
            base.faults.append(f"base: cycle {cycle}: {kind} beat {data} carries revision "
                               f"{int(data, 16) >> nets.BEAT_BIT & 0xF}, not {revision}")


def compare(base, copy, bit):
    """Copy must differ from the base in beat bit 12 + bit of every status and
    REFUSED beat, and nowhere else."""
    place = nets.BEAT_BIT + bit
    wanted = 1 << place
    if len(copy.beats) != len(base.beats):
        copy.faults.append(f"{copy.name}: {len(copy.beats)} beats, the base has {len(base.beats)}")
    statuses = 0
    unchanged = []
    elsewhere = []
    for (cycle, kind, last, data), (copy_cycle, copy_kind, copy_last, copy_data) in zip(base.beats, copy.beats):
        if (copy_cycle, copy_kind, copy_last) != (cycle, kind, last):
            copy.faults.append(f"{copy.name}: beat at cycle {copy_cycle} ({copy_kind}, last {copy_last}), "
                               f"the base's at cycle {cycle} ({kind}, last {last})")
            continue
        if "x" in copy_data or "z" in copy_data:
            copy.faults.append(f"{copy.name}: cycle {cycle}: unknown bits in {copy_data}")
            continue
        difference = int(data, 16) ^ int(copy_data, 16)
        if kind in STATUS_KINDS:
            statuses += 1
            if not difference & wanted:
                unchanged.append(cycle)
            difference &= ~wanted
        if difference:
            elsewhere.append((cycle, kind, copy_data, data, difference))

    if unchanged:
        copy.faults.append(f"{copy.name}: bit {place} unchanged in {len(unchanged)} of {statuses} status and "
                           f"REFUSED beats, first at cycle {unchanged[0]}")
    if elsewhere:
        cycle, kind, copy_data, data, difference = elsewhere[0]
        bits = ", ".join(str(position) for position in range(128) if difference >> position & 1)
        copy.faults.append(f"{copy.name}: other bits changed in {len(elsewhere)} beats, first at cycle {cycle}: "
                           f"{kind} beat {copy_data}, base {data}, bit {bits}")
    copy.changed = f"{place} in {statuses - len(unchanged)} of {statuses}"


def report(runs, faults, netlist):
    lines = [f"revision-swap: {netlist}",
             "",
             f"{'run':<8}{'pair':<6}{'moved':<7}{'revision':<10}{'beats':<7}{'status':<8}{'refused':<9}"
             f"{'result':<8}{'bit changed':<16}{'seconds':<9}verdict"]
    for run in runs if not faults else []:
        moved = "-" if run.moved is None else str(run.moved)
        pair = "-" if run.pair is None else str(run.pair)
        verdict = "FAIL" if run.faults else "pass"
        lines.append(f"{run.name:<8}{pair:<6}{moved:<7}{run.revision:<10}{len(run.beats):<7}"
                     f"{count(run, 'status'):<8}{count(run, 'refused'):<9}{count(run, 'result'):<8}"
                     f"{run.changed:<16}{run.seconds:<9.1f}{verdict}")
    lines.append("")
    lines += [f"FAIL {fault}" for fault in faults]
    lines += [f"FAIL {fault}" for run in runs for fault in run.faults[:12]]
    failed = bool(faults) or any(run.faults for run in runs)
    lines.append(f"revision-swap: {'FAIL' if failed else 'PASS'}")
    return "\n".join(lines) + "\n", failed


def main():
    parser = argparse.ArgumentParser(description="Gate-level runs of the tile with each revision pair swapped")
    parser.add_argument("--netlist", required=True, help="tile netlist")
    parser.add_argument("--top", default="kampar_mxu")
    parser.add_argument("--sources", nargs="+", required=True,
                        help="cell models, macro models and block netlists, read before the tile")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--simulate", required=True, help="simulator command, to which the sources are added")
    parser.add_argument("--revision", type=int, default=0, help="revision that the netlist must carry")
    parser.add_argument("--swap", default="0,1,2,3", help="pair swapped in each copy, one per bit")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=300, help="seconds a run may take")
    parser.add_argument("--report")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    for old in work.glob("*"):
        old.unlink()
    runs = [Run("base", None, args.revision, Path(args.netlist))]
    faults = []
    try:
        for path in [args.netlist, args.bench] + args.sources:
            if not Path(path).is_file():
                raise SwapError(f"no file {path}")
        pairs = [int(pair) for pair in args.swap.split(",")]
        if len(pairs) != nets.BITS:
            raise SwapError(f"--swap names {len(pairs)} pairs, not {nets.BITS}")
        netlist = nets.read_netlist(args.netlist, args.top)
        for bit, pair in enumerate(pairs):
            run = Run(f"copy {bit}", pair, args.revision ^ (1 << bit), work / f"copy_{bit}.v")
            text, run.moved = swapped_copy(netlist, pair, args.revision)
            run.netlist.write_text(text)
            runs.append(run)
    except (SwapError, nets.ParseError, OSError, ValueError) as error:
        faults.append(str(error))

    if not faults:
        for run in runs:
            simulate(run, args.simulate, args.sources, args.bench, work, args.timeout)
            print(f"{run.name}: {len(run.beats)} beats in {run.seconds:.1f} s", flush=True)
        base = runs[0]
        check_base(base, args.revision)
        for bit, run in enumerate(runs[1:]):
            if base.faults:
                run.changed = "not compared"
            else:
                compare(base, run, bit)

    text, failed = report(runs, faults, args.netlist)
    sys.stdout.write(text)
    if args.report:
        Path(args.report).write_text(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
