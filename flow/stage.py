#!/usr/bin/env python3
import glob
import hashlib
import os
import subprocess
import sys

USAGE = "usage: stage.py STAMP --inputs PATH... --outputs PATH... -- COMMAND..."


def expand(patterns):
    paths = []
    for pattern in patterns:
        matches = sorted(glob.glob(pattern, recursive=True))
        if not matches:
            sys.exit(f"stage: input {pattern} does not exist")
        for match in matches:
            if os.path.isdir(match):
                for root, _, files in sorted(os.walk(match)):
                    paths.extend(os.path.join(root, name) for name in sorted(files))
            else:
                paths.append(match)
    return paths


# A fresh checkout dates every file anew, so a stage is judged by the content of its
# inputs and its command line rather than by make's dates.
def digest(inputs, command):
    sha = hashlib.sha256()
    sha.update("\0".join(command).encode())
    for path in inputs:
        sha.update(b"\0" + path.encode() + b"\0")
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                sha.update(block)
    return sha.hexdigest()


def main(argv):
    if "--" not in argv or len(argv) < 2:
        sys.exit(USAGE)
    split = argv.index("--")
    stamp = argv[0]
    command = argv[split + 1:]
    inputs, outputs, target = [], [], None
    for word in argv[1:split]:
        if word in ("--inputs", "--outputs"):
            target = inputs if word == "--inputs" else outputs
        elif target is None:
            sys.exit(f"stage: unexpected argument {word}")
        else:
            target.append(word)

    value = digest(expand(inputs), command)
    name = os.path.basename(stamp)
    if os.path.exists(stamp) and all(os.path.exists(path) for path in outputs):
        with open(stamp) as handle:
            if handle.read().strip() == value:
                print(f"stage {name}: up to date")
                return 0

    if os.path.exists(stamp):
        os.remove(stamp)
    os.makedirs(os.path.dirname(os.path.abspath(stamp)), exist_ok=True)
    print(f"stage {name}: running {' '.join(command)}", flush=True)
    result = subprocess.run(command)
    if result.returncode != 0:
        print(f"stage {name}: failed with exit code {result.returncode}", file=sys.stderr)
        return result.returncode
    missing = [path for path in outputs if not os.path.exists(path)]
    if missing:
        print(f"stage {name}: outputs missing: {' '.join(missing)}", file=sys.stderr)
        return 1
    with open(stamp, "w") as handle:
        handle.write(value + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
