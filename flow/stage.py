#!/usr/bin/env python3
"""Run a flow stage when the content of its inputs has changed."""

import argparse
import hashlib
import os
import pathlib
import subprocess
import sys
import time


def digest(inputs, command, variables):
    total = hashlib.sha256()
    for name in inputs:
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"stage: input {name} is missing")
        total.update(name.encode() + b"\0")
        total.update(hashlib.sha256(path.read_bytes()).hexdigest().encode() + b"\n")
    total.update(" ".join(command).encode() + b"\n")
    for name in variables:
        total.update(f"{name}={os.environ.get(name, '')}\n".encode())
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--stamp", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("--variables", nargs="*", default=[])
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command

    stamp = pathlib.Path(args.stamp)
    wanted = digest(args.inputs, command, args.variables)
    outputs_present = all(pathlib.Path(name).is_file() for name in args.outputs)
    if stamp.is_file() and stamp.read_text().strip() == wanted and outputs_present:
        print(f"{args.name}: up to date ({wanted[:12]})")
        return 0

    # Drop the stamp first, so that a stage that fails is run again
    stamp.unlink(missing_ok=True)
    log = pathlib.Path(args.log)
    log.parent.mkdir(parents=True, exist_ok=True)
    print(f"{args.name}: running, log in {log}", flush=True)
    start = time.time()
    with log.open("w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT)
    minutes = (time.time() - start) / 60
    if result.returncode != 0:
        tail = log.read_text(errors="replace").splitlines()[-20:]
        print("\n".join(tail))
        print(f"{args.name}: failed after {minutes:.1f} min (exit {result.returncode})")
        return 1
    missing = [name for name in args.outputs if not pathlib.Path(name).is_file()]
    if missing:
        print(f"{args.name}: finished without {' '.join(missing)}")
        return 1
    stamp.write_text(wanted + "\n")
    print(f"{args.name}: done in {minutes:.1f} min")
    return 0


if __name__ == "__main__":
    sys.exit(main())
