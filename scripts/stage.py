#!/usr/bin/env python3
# Run a build stage only when its inputs changed

import argparse
import hashlib
import os
import subprocess
import sys


def parse():
    parser = argparse.ArgumentParser(
        description="Run a stage's command unless the content of its inputs and the "
                    "command are those of its last good run and its outputs exist.")
    parser.add_argument("--name", required=True, help="stage name, for the stamp and messages")
    parser.add_argument("--stamps", required=True, help="folder of the stamp files")
    parser.add_argument("--in", dest="inputs", nargs="*", default=[], help="input files")
    parser.add_argument("--out", dest="outputs", nargs="*", default=[], help="output files")
    parser.add_argument("--env", nargs="*", default=[], help="environment variables that count as inputs")
    parser.add_argument("command", nargs=argparse.REMAINDER, help="-- then the command")
    args = parser.parse_args()
    if args.command and args.command[0] == "--":
        args.command = args.command[1:]
    if not args.command:
        sys.exit(f"stage {args.name}: no command given")
    return args


def digest(args):
    """Hash the command, the named variables and every input's content."""
    total = hashlib.sha256()
    total.update(" ".join(args.command).encode())
    for name in args.env:
        total.update(f"{name}={os.environ.get(name, '')}".encode())
    for path in args.inputs:
        if not os.path.isfile(path):
            sys.exit(f"stage {args.name}: input {path} is missing")
        total.update(path.encode())
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                total.update(block)
    return total.hexdigest()


def main():
    args = parse()
    os.makedirs(args.stamps, exist_ok=True)
    stamp = os.path.join(args.stamps, args.name + ".sha256")
    wanted = digest(args)

    # Keep the stage when nothing it reads has changed
    if os.path.isfile(stamp) and all(os.path.isfile(path) for path in args.outputs):
        with open(stamp) as handle:
            if handle.read().strip() == wanted:
                print(f"stage {args.name}: inputs unchanged, outputs kept")
                return 0

    # Run it, and stamp only a good run
    # A failed or interrupted run leaves no stamp, so the next call runs again.
    if os.path.isfile(stamp):
        os.remove(stamp)
    print(f"stage {args.name}: running {' '.join(args.command)}", flush=True)
    result = subprocess.run(args.command)
    if result.returncode != 0:
        print(f"stage {args.name}: FAIL, exit {result.returncode}")
        return result.returncode
    missing = [path for path in args.outputs if not os.path.isfile(path)]
    if missing:
        print(f"stage {args.name}: FAIL, no {' '.join(missing)}")
        return 1
    with open(stamp, "w") as handle:
        handle.write(wanted + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
