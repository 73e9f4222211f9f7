"""Content stamp of a flow stage's inputs, rewritten only when that content changes.

usage: python3 scripts/stamp.py STAMP [--after PREVIOUS_STAMP] PATH...
"""

import argparse
import hashlib
import os
import sys


def fail(message):
    print(f"stamp: {message}", file=sys.stderr)
    sys.exit(1)


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def files(path):
    if os.path.basename(path) in ("__pycache__", ".git"):
        return []
    if os.path.isfile(path):
        return [path]
    if not os.path.isdir(path):
        fail(f"no input {path}")
    found = []
    for folder, subfolders, names in os.walk(path):
        subfolders[:] = sorted(name for name in subfolders if not name.startswith(".") and name != "__pycache__")
        found += [os.path.join(folder, name) for name in names if not name.startswith(".")]
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp")
    parser.add_argument("--after")
    parser.add_argument("paths", nargs="+")
    args = parser.parse_args()

    lines = []
    if args.after:
        if not os.path.isfile(args.after):
            fail(f"no stamp {args.after}")
        stage = os.path.splitext(os.path.basename(args.after))[0]
        lines.append(f"{digest(args.after)}  {stage}")
    for path in sorted({name for path in args.paths for name in files(path)}):
        lines.append(f"{digest(path)}  {path}")
    text = "\n".join(lines) + "\n"

    old = ""
    if os.path.isfile(args.stamp):
        with open(args.stamp) as handle:
            old = handle.read()
    if text == old:
        return

    # name what changed, so that the log says why the stage runs again
    stage = os.path.splitext(os.path.basename(args.stamp))[0]
    if old:
        before = set(old.splitlines())
        after = set(lines)
        changed = sorted({line.split("  ", 1)[1] for line in before ^ after})
        print(f"stamp {stage}: {' '.join(changed)} changed")
    else:
        print(f"stamp {stage}: new")
    os.makedirs(os.path.dirname(os.path.abspath(args.stamp)), exist_ok=True)
    temporary = f"{args.stamp}.tmp"
    with open(temporary, "w") as handle:
        handle.write(text)
    os.replace(temporary, args.stamp)


main()
