#!/usr/bin/env python3
import argparse
import hashlib
import os
import pathlib
import subprocess
import sys
import time


def digest(paths, settings, command):
    hasher = hashlib.sha256()
    hasher.update(command.encode())
    # A setting given on make's command line or in the environment changes the result as a file would.
    for name in settings:
        if name in os.environ:
            hasher.update(f"{name}={os.environ[name]}".encode())
    for path in sorted(set(paths)):
        file = pathlib.Path(path)
        if not file.is_file():
            sys.exit(f"stage: input {path} is missing")
        hasher.update(path.encode())
        hasher.update(file.read_bytes())
    return hasher.hexdigest()


parser = argparse.ArgumentParser()
parser.add_argument("name")
parser.add_argument("--stamp", required=True)
parser.add_argument("--inputs", nargs="*", default=[])
parser.add_argument("--outputs", nargs="*", default=[])
parser.add_argument("--settings", nargs="*", default=[])
if "--" not in sys.argv:
    sys.exit("stage: the command follows --")
split = sys.argv.index("--")
args = parser.parse_args(sys.argv[1:split])
command = sys.argv[split + 1:]
key = digest(args.inputs, args.settings, " ".join(command))
stamp = pathlib.Path(args.stamp)

# A stage is current only when its inputs hash to the stamped key and its results exist.
if stamp.is_file() and stamp.read_text().split()[0] == key and all(pathlib.Path(output).is_file() for output in args.outputs):
    print(f"stage {args.name}: up to date")
    sys.exit(0)

stamp.unlink(missing_ok=True)
stamp.parent.mkdir(parents=True, exist_ok=True)
start = time.time()
result = subprocess.run(command)
elapsed = time.time() - start
if result.returncode != 0:
    sys.exit(f"stage {args.name}: failed after {elapsed:.0f} s")
missing = [output for output in args.outputs if not pathlib.Path(output).is_file()]
if missing:
    sys.exit(f"stage {args.name}: no {' '.join(missing)}")
stamp.write_text(f"{key} {elapsed:.0f}\n")
print(f"stage {args.name}: done in {elapsed:.0f} s")
