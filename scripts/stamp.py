#!/usr/bin/env python3
"""Rewrite a stamp file only when the content of a stage's inputs changes.

Usage: stamp.py STAMP [FILE ...] [-- VALUE ...]

Make compares dates, so each stage depends on its stamp rather than on
its inputs. The stamp holds a SHA-256 of the named files and values and
keeps its date while that hash stays the same. A constraint file counts
with the files that it sources from its own folder.
"""

import hashlib
import pathlib
import re
import sys

SOURCED = re.compile(r"^\s*source \[file join \[file dirname \[info script\]\] ([\w.]+)\]", re.M)


def with_sourced(files):
    """The named files, and the constraint files that each sources beside itself."""
    listed = []
    pending = list(files)
    while pending:
        name = pending.pop(0)
        if name in listed:
            continue
        listed.append(name)
        path = pathlib.Path(name)
        if path.suffix in (".sdc", ".tcl") and path.is_file():
            pending += [str(path.parent / other) for other in SOURCED.findall(path.read_text())]
    return listed


def digest(files, values):
    total = hashlib.sha256()
    for name in with_sourced(files):
        path = pathlib.Path(name)
        total.update(name.encode() + b"\0")
        if path.is_file():
            total.update(hashlib.sha256(path.read_bytes()).digest())
        else:
            total.update(b"missing")
    for value in values:
        total.update(b"\1" + value.encode())
    return total.hexdigest()


def main(argv):
    if len(argv) < 2:
        sys.exit(__doc__)
    stamp = pathlib.Path(argv[1])
    rest = argv[2:]
    if "--" in rest:
        split = rest.index("--")
        files, values = rest[:split], rest[split + 1:]
    else:
        files, values = rest, []
    missing = [name for name in files if not pathlib.Path(name).is_file()]
    if missing:
        sys.exit(f"stamp.py: {stamp}: missing input {' '.join(missing)}")
    new = digest(files, values) + "\n"
    if stamp.is_file() and stamp.read_text() == new:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(new)
    print(f"stamp {stamp}: inputs changed")


if __name__ == "__main__":
    main(sys.argv)
