#!/usr/bin/env python3
"""Write the hand-off manifest: each file with its SHA-256, the commit and the command that made it.

Usage: manifest.py FOLDER 'FILE|COMMAND' ...

FILE is relative to FOLDER. Every hand-off file must be named exactly once,
and every named file must exist.
"""

import hashlib
import pathlib
import subprocess
import sys

SKIPPED = {"MANIFEST.txt", "MANIFEST.txt.tmp"}
SKIPPED_FOLDERS = {"logs", ".stamp"}


def sha256(path):
    total = hashlib.sha256()
    with path.open("rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            total.update(block)
    return total.hexdigest()


def main(argv):
    if len(argv) < 3:
        sys.exit(__doc__)
    folder = pathlib.Path(argv[1])
    entries = {}
    for entry in argv[2:]:
        name, _, command = entry.partition("|")
        if not command or name in entries:
            sys.exit(f"manifest: bad or repeated entry {entry!r}")
        entries[name] = command

    present = {
        str(path.relative_to(folder))
        for path in folder.rglob("*")
        if path.is_file() and path.name not in SKIPPED
        and not SKIPPED_FOLDERS & set(path.relative_to(folder).parts)
    }
    missing = sorted(set(entries) - present)
    unlisted = sorted(present - set(entries))
    for name in missing:
        print(f"manifest: {name} is missing", file=sys.stderr)
    for name in unlisted:
        print(f"manifest: {name} has no command", file=sys.stderr)
    if missing or unlisted:
        sys.exit(1)

    try:
        head = subprocess.run(["git", "rev-parse", "--short=12", "HEAD"], capture_output=True, text=True, check=True)
        changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                                 capture_output=True, text=True, check=True)
    except (OSError, subprocess.CalledProcessError) as error:
        sys.exit(f"manifest: cannot read the commit: {error}")
    commit = head.stdout.strip() + ("+" if changed.stdout.strip() else "")

    width = max(len(name) for name in entries)
    print(f"commit {commit}{' (+: with uncommitted changes)' if commit.endswith('+') else ''}")
    print(f"{'file':{width}}  {'sha256':64}  {'commit':13}  command")
    for name in sorted(entries):
        print(f"{name:{width}}  {sha256(folder / name)}  {commit:13}  {entries[name]}")


if __name__ == "__main__":
    main(sys.argv)
