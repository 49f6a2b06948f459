#!/usr/bin/env python3
# ============================================================================
# stage.py : run a flow stage when its inputs' content changes
# ============================================================================

import argparse
import hashlib
import os
import subprocess
import sys
import time


def digest(inputs, settings, command):
    total = hashlib.sha256()
    for path in inputs:
        total.update(path.encode() + b"\0")
        if os.path.isdir(path):
            for root, _, files in sorted(os.walk(path)):
                for name in sorted(files):
                    with open(os.path.join(root, name), "rb") as handle:
                        total.update(hashlib.sha256(handle.read()).digest())
            continue
        with open(path, "rb") as handle:
            total.update(hashlib.sha256(handle.read()).digest())
    total.update(settings.encode() + b"\0")
    total.update(" ".join(command).encode())
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--stamp", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("--settings", default="")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    options = parser.parse_args()
    command = options.command[1:] if options.command[:1] == ["--"] else options.command

    missing = [path for path in options.inputs if not os.path.exists(path)]
    if missing:
        sys.exit(f"{options.name}: missing input {' '.join(missing)}")

    # Same content as the last good run: only bring the outputs' dates forward
    key = digest(options.inputs, options.settings, command)
    if os.path.exists(options.stamp) and all(os.path.exists(p) for p in options.outputs):
        with open(options.stamp) as handle:
            if handle.read().strip() == key:
                for path in options.outputs:
                    os.utime(path)
                print(f"{options.name}: inputs unchanged, kept")
                return 0

    for path in options.outputs:
        if os.path.isfile(path):
            os.remove(path)
    if os.path.exists(options.stamp):
        os.remove(options.stamp)
    for path in [options.stamp, options.log] + options.outputs:
        os.makedirs(os.path.dirname(path) or ".", exist_ok=True)

    start = time.time()
    with open(options.log, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    minutes = (time.time() - start) / 60
    absent = [path for path in options.outputs if not os.path.exists(path)]
    if result.returncode or absent:
        # A failed run leaves no output, so make tries again next time
        for path in options.outputs:
            if os.path.isfile(path):
                os.remove(path)
        with open(options.log) as log:
            tail = log.readlines()[-25:]
        sys.stderr.write("".join(tail))
        reason = f"exit {result.returncode}" if result.returncode else f"no {' '.join(absent)}"
        sys.exit(f"{options.name}: failed ({reason}) after {minutes:.1f} min, see {options.log}")

    with open(options.stamp, "w") as handle:
        handle.write(key + "\n")
    print(f"{options.name}: done in {minutes:.1f} min")
    return 0


if __name__ == "__main__":
    sys.exit(main())
