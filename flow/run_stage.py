#!/usr/bin/env python3
# ============================================================================
# run_stage.py        Content-hashed stage runner with logs
# ============================================================================

import argparse
import hashlib
import os
import subprocess
import sys
import time


def stage_hash(command, inputs):
    digest = hashlib.sha256()
    digest.update("\0".join(command).encode())
    for path in inputs:
        digest.update(b"\0" + path.encode() + b"\0")
        if not os.path.isfile(path):
            sys.exit(f"run_stage: input {path} is missing")
        with open(path, "rb") as handle:
            for chunk in iter(lambda: handle.read(1 << 20), b""):
                digest.update(chunk)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name")
    parser.add_argument("--stamp", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--input", action="append", default=[])
    parser.add_argument("--output", action="append", default=[])
    if "--" not in sys.argv:
        sys.exit("run_stage: no command after --")
    split = sys.argv.index("--")
    args = parser.parse_args(sys.argv[1:split])
    command = sys.argv[split + 1:]

    # Up-to-date test
    # A stage is redone when the hash of its command line (settings included)
    # and of its input files differs from the one its last good run left, or
    # when an output is gone.
    wanted = stage_hash(command, args.input)
    outputs_there = all(os.path.exists(path) for path in args.output)
    if outputs_there and os.path.isfile(args.stamp):
        with open(args.stamp) as handle:
            if handle.read().strip() == wanted:
                print(f"{args.name}: up to date")
                return 0

    # Run
    for path in (args.stamp, args.log):
        os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    if os.path.exists(args.stamp):
        os.remove(args.stamp)
    print(f"{args.name}: running, log {args.log}", flush=True)
    start = time.time()
    with open(args.log, "w") as log:
        log.write("# " + " ".join(command) + "\n")
        log.flush()
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    elapsed = time.time() - start
    with open(args.log, "a") as log:
        log.write(f"# exit {result.returncode} after {elapsed:.0f} s\n")
    with open(os.path.join(os.path.dirname(args.log), "times.txt"), "a") as times:
        times.write(f"{args.name:24s} {elapsed:8.0f} s  exit {result.returncode}\n")

    missing = [path for path in args.output if not os.path.exists(path)]
    if result.returncode != 0 or missing:
        with open(args.log) as log:
            tail = log.readlines()[-25:]
        sys.stderr.write("".join(tail))
        if missing:
            sys.stderr.write(f"{args.name}: no {' '.join(missing)}\n")
        sys.stderr.write(f"{args.name}: failed after {elapsed:.0f} s, log {args.log}\n")
        return result.returncode or 1

    with open(args.stamp, "w") as handle:
        handle.write(wanted + "\n")
    print(f"{args.name}: done in {elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
